// Scan shift of the partition netlist
`timescale 1ns/1ps
module hpm_port_scan_tb;

  logic         clk;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [159:0] host_tx_data;
  logic [159:0] up_data;
  logic [61:0]  ring_out_data;
  logic         fifo_credit, host_rx_ready, host_tx_valid, ring_out_valid, tag_credit, up_valid;

  // Shift clock, 10 ns. It is unknown until 1 ns, so that every flop
  // sees it fall before its first rising edge.
  initial begin
    #1 clk = 1'b0;
    forever #5 clk = ~clk;
  end

  hpm_port dut (
    .core_clk(clk),
    .core_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .down_valid(1'b0),
    .down_data(160'b0),
    .host_rx_valid(1'b0),
    .host_rx_data(160'b0),
    .host_tx_ready(1'b0),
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

  hpm_scan_shift #(.WIDTH(8)) u_shift (.clk(clk), .scan_in(scan_in), .scan_out(scan_out));

endmodule
