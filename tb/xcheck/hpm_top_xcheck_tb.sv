// Four-state run of the top netlist from unknown flops through both resets
`timescale 1ns/1ps
module hpm_top_xcheck_tb;

  localparam realtime RESET_FALL = 3.3;
  localparam realtime RESET_LENGTH = 200.0;
  localparam realtime RUN_AFTER = 1100.0;

  // The interface rule: every ready and valid output is 0 from the fifth
  // rising edge after its reset falls until the fifth after it rises.
  localparam int ZERO_FROM = 5;
  localparam int ZERO_UNTIL = 5;

  logic         core_clk, ring_clk;
  logic         core_rst_n = 1'b1, ring_rst_n = 1'b1;
  logic         test_mode = 1'b0, scan_en = 1'b0;
  logic [71:0]  scan_in = '0, scan_out;
  logic         host0_rx_valid = 1'b0, host0_tx_ready = 1'b1, host0_rx_ready, host0_tx_valid;
  logic [159:0] host0_rx_data = '0, host0_tx_data;
  logic         host1_rx_valid = 1'b0, host1_tx_ready = 1'b1, host1_rx_ready, host1_tx_valid;
  logic [159:0] host1_rx_data = '0, host1_tx_data;
  logic         host2_rx_valid = 1'b0, host2_tx_ready = 1'b1, host2_rx_ready, host2_tx_valid;
  logic [159:0] host2_rx_data = '0, host2_tx_data;
  logic         host3_rx_valid = 1'b0, host3_tx_ready = 1'b1, host3_rx_ready, host3_tx_valid;
  logic [159:0] host3_rx_data = '0, host3_tx_data;
  logic         host4_rx_valid = 1'b0, host4_tx_ready = 1'b1, host4_rx_ready, host4_tx_valid;
  logic [159:0] host4_rx_data = '0, host4_tx_data;
  logic         host5_rx_valid = 1'b0, host5_tx_ready = 1'b1, host5_rx_ready, host5_tx_valid;
  logic [159:0] host5_rx_data = '0, host5_tx_data;
  logic         host6_rx_valid = 1'b0, host6_tx_ready = 1'b1, host6_rx_ready, host6_tx_valid;
  logic [159:0] host6_rx_data = '0, host6_tx_data;
  logic         host7_rx_valid = 1'b0, host7_tx_ready = 1'b1, host7_rx_ready, host7_tx_valid;
  logic [159:0] host7_rx_data = '0, host7_tx_data;
  logic         qm_out_ready = 1'b1, qm_in_valid = 1'b0, qm_out_valid, qm_in_ready;
  logic [159:0] qm_in_data = '0, qm_out_data;
  logic         ring_req_valid = 1'b0, ring_req_write = 1'b0, ring_rsp_ready = 1'b1;
  logic [23:0]  ring_req_addr = '0;
  logic [31:0]  ring_req_wdata = '0, ring_rsp_rdata;
  logic         ring_req_ready, ring_rsp_valid, ring_rsp_error;

  // core_clk at 943 ps and ring_clk at 10 ns. Both are unknown until 1 ns, so
  // that every flop sees them fall before their first rising edge.
  initial begin
    #1 core_clk = 1'b0;
    forever begin
      #0.471 core_clk = 1'b1;
      #0.472 core_clk = 1'b0;
    end
  end

  initial begin
    #1 ring_clk = 1'b0;
    forever #5 ring_clk = ~ring_clk;
  end

  hpm_top dut (.*);

  // Reset windows of each clock, counted in its rising edges after each reset
  // edge. Every output must be known once the zero window has closed.
  int   core_after_fall = -1, core_after_rise = -1;
  int   ring_after_fall = -1, ring_after_rise = -1;
  logic core_known = 1'b0, core_zero = 1'b0;
  logic ring_known = 1'b0, ring_zero = 1'b0;

  always @(posedge core_clk) begin
    if (core_after_fall >= 0) core_after_fall++;
    if (core_after_rise >= 0) core_after_rise++;
    core_known <= core_after_rise >= ZERO_UNTIL;
    core_zero <= core_after_fall >= ZERO_FROM && (core_after_rise < 0 || core_after_rise < ZERO_UNTIL);
  end

  always @(posedge ring_clk) begin
    if (ring_after_fall >= 0) ring_after_fall++;
    if (ring_after_rise >= 0) ring_after_rise++;
    ring_known <= ring_after_rise >= ZERO_UNTIL;
    ring_zero <= ring_after_fall >= ZERO_FROM && (ring_after_rise < 0 || ring_after_rise < ZERO_UNTIL);
  end

  hpm_output_watch #(
    .WIDTH(18),
    .NAMES({"host0_rx_ready host0_tx_valid host1_rx_ready host1_tx_valid ",
              "host2_rx_ready host2_tx_valid host3_rx_ready host3_tx_valid ",
              "host4_rx_ready host4_tx_valid host5_rx_ready host5_tx_valid ",
              "host6_rx_ready host6_tx_valid host7_rx_ready host7_tx_valid ",
              "qm_in_ready qm_out_valid"}),
    .ZERO_MASK(18'h3ffff)
  ) u_core_watch (
    .clk(core_clk),
    .value({host0_rx_ready, host0_tx_valid, host1_rx_ready, host1_tx_valid,
            host2_rx_ready, host2_tx_valid, host3_rx_ready, host3_tx_valid,
            host4_rx_ready, host4_tx_valid, host5_rx_ready, host5_tx_valid,
            host6_rx_ready, host6_tx_valid, host7_rx_ready, host7_tx_valid,
            qm_in_ready, qm_out_valid}),
    .known_window(core_known),
    .zero_window(core_zero)
  );

  hpm_output_watch #(
    .WIDTH(35),
    .NAMES("ring_req_ready ring_rsp_valid ring_rsp_error ring_rsp_rdata[31:0]"),
    .ZERO_MASK({2'b11, 33'b0})
  ) u_ring_watch (
    .clk(ring_clk),
    .value({ring_req_ready, ring_rsp_valid, ring_rsp_error, ring_rsp_rdata}),
    .known_window(ring_known),
    .zero_window(ring_zero)
  );

  // Both resets fall and rise together, away from either clock's edges.
  initial begin
    int failed;
    $timeformat(-9, 3, " ns", 0);
    #(RESET_FALL);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_after_fall = 0;
    ring_after_fall = 0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_after_rise = 0;
    ring_after_rise = 0;
    #(RUN_AFTER);
    failed = u_core_watch.report("core_clk outputs") + u_ring_watch.report("ring_clk outputs");
    $display("XCHECK ran %0.0f ns in reset and %0.0f ns after it", RESET_LENGTH, RUN_AFTER);
    if (failed == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL with %0d failures", failed);
    $finish;
  end

endmodule
