// Four-state run of the partition netlist from unknown flops through a reset
`timescale 1ns/1ps
module hpm_port_xcheck_tb;

  localparam int RUN_BEFORE = 3;
  localparam int RESET_CYCLES = 40;
  localparam int RUN_AFTER = 400;

  // The top's synchronizer drives this pin two or three edges after its own
  // pin falls and four after it rises. The interface rule (ready and valid
  // outputs 0 from the fifth edge after the fall to the fifth after the rise)
  // thus asks for 0 here from the second edge after the fall until the rise.
  localparam int ZERO_FROM = 2;
  localparam int ZERO_UNTIL = 1;

  logic         clk;
  logic         core_rst_n = 1'b1;
  logic [7:0]   scan_out;
  logic [159:0] host_tx_data, up_data;
  logic [61:0]  ring_out_data;
  logic         fifo_credit, host_rx_ready, host_tx_valid, ring_out_valid, tag_credit, up_valid;

  // core_clk, 943 ps. It is unknown until 1 ns, so that every flop sees
  // it fall before its first rising edge.
  initial begin
    #1 clk = 1'b0;
    forever begin
      #0.471 clk = 1'b1;
      #0.472 clk = 1'b0;
    end
  end

  hpm_port dut (
    .core_clk(clk),
    .core_rst_n(core_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out),
    .down_valid(1'b0),
    .down_data(160'b0),
    .host_rx_valid(1'b0),
    .host_rx_data(160'b0),
    .host_tx_ready(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(62'b0),
    .up_credit(1'b0),
    .fifo_credit(fifo_credit),
    .host_rx_ready(host_rx_ready),
    .host_tx_valid(host_tx_valid),
    .host_tx_data(host_tx_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tag_credit(tag_credit),
    .up_valid(up_valid),
    .up_data(up_data)
  );

  // Reset windows, counted in rising edges after each reset edge. Every
  // output must be known once the zero window has closed.
  int   edges_after_fall = -1;
  int   edges_after_rise = -1;
  logic known_window = 1'b0;
  logic zero_window = 1'b0;

  always @(posedge clk) begin
    if (edges_after_fall >= 0) edges_after_fall++;
    if (edges_after_rise >= 0) edges_after_rise++;
    known_window <= edges_after_rise >= ZERO_UNTIL;
    zero_window <= edges_after_fall >= ZERO_FROM && (edges_after_rise < 0 || edges_after_rise < ZERO_UNTIL);
  end

  hpm_output_watch #(
    .WIDTH(6),
    .NAMES("host_rx_ready host_tx_valid up_valid ring_out_valid fifo_credit tag_credit"),
    .ZERO_MASK(6'b111100)
  ) u_watch (
    .clk(clk),
    .value({host_rx_ready, host_tx_valid, up_valid, ring_out_valid, fifo_credit, tag_credit}),
    .known_window(known_window),
    .zero_window(zero_window)
  );

  // The partition takes its reset from the top's synchronizer, so it changes
  // just after a rising edge.
  initial begin
    int failed;
    $timeformat(-9, 3, " ns", 0);
    repeat (RUN_BEFORE) @(posedge clk);
    #0.1 core_rst_n = 1'b0;
    edges_after_fall = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 core_rst_n = 1'b1;
    edges_after_rise = 0;
    repeat (RUN_AFTER) @(posedge clk);
    @(negedge clk);
    failed = u_watch.report("core_clk outputs");
    $display("XCHECK ran %0d cycles in reset and %0d after it", RESET_CYCLES, RUN_AFTER);
    if (failed == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL with %0d failures", failed);
    $finish;
  end

endmodule
