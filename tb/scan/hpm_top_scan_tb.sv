// Scan shift of the top netlist with the partition netlist in its eight places
`timescale 1ns/1ps
module hpm_top_scan_tb;

  // Shift clock, 10 ns, on both clock pins. It is unknown until 1 ns, so that
  // every flop sees it fall before its first rising edge.
  logic clk;
  initial begin
    #1 clk = 1'b0;
    forever #5 clk = ~clk;
  end

  wire          core_clk = clk;
  wire          ring_clk = clk;
  logic         core_rst_n = 1'b1, ring_rst_n = 1'b1;
  logic         test_mode = 1'b1, scan_en = 1'b1;
  logic [71:0]  scan_in, scan_out;
  logic         host0_rx_valid = 1'b0, host0_tx_ready = 1'b0, host0_rx_ready, host0_tx_valid;
  logic [159:0] host0_rx_data = '0, host0_tx_data;
  logic         host1_rx_valid = 1'b0, host1_tx_ready = 1'b0, host1_rx_ready, host1_tx_valid;
  logic [159:0] host1_rx_data = '0, host1_tx_data;
  logic         host2_rx_valid = 1'b0, host2_tx_ready = 1'b0, host2_rx_ready, host2_tx_valid;
  logic [159:0] host2_rx_data = '0, host2_tx_data;
  logic         host3_rx_valid = 1'b0, host3_tx_ready = 1'b0, host3_rx_ready, host3_tx_valid;
  logic [159:0] host3_rx_data = '0, host3_tx_data;
  logic         host4_rx_valid = 1'b0, host4_tx_ready = 1'b0, host4_rx_ready, host4_tx_valid;
  logic [159:0] host4_rx_data = '0, host4_tx_data;
  logic         host5_rx_valid = 1'b0, host5_tx_ready = 1'b0, host5_rx_ready, host5_tx_valid;
  logic [159:0] host5_rx_data = '0, host5_tx_data;
  logic         host6_rx_valid = 1'b0, host6_tx_ready = 1'b0, host6_rx_ready, host6_tx_valid;
  logic [159:0] host6_rx_data = '0, host6_tx_data;
  logic         host7_rx_valid = 1'b0, host7_tx_ready = 1'b0, host7_rx_ready, host7_tx_valid;
  logic [159:0] host7_rx_data = '0, host7_tx_data;
  logic         qm_out_ready = 1'b0, qm_in_valid = 1'b0, qm_out_valid, qm_in_ready;
  logic [159:0] qm_in_data = '0, qm_out_data;
  logic         ring_req_valid = 1'b0, ring_req_write = 1'b0, ring_rsp_ready = 1'b0;
  logic [23:0]  ring_req_addr = '0;
  logic [31:0]  ring_req_wdata = '0, ring_rsp_rdata;
  logic         ring_req_ready, ring_rsp_valid, ring_rsp_error;

  hpm_top dut (.*);

  hpm_scan_shift #(.WIDTH(72)) u_shift (.clk(clk), .scan_in(scan_in), .scan_out(scan_out));

endmodule
