// Solwezi-HPM top level
module hpm_top
  import hpm_pkg::*;
(
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out,
  input  logic         host0_rx_valid,
  output logic         host0_rx_ready,
  input  logic [159:0] host0_rx_data,
  output logic         host0_tx_valid,
  input  logic         host0_tx_ready,
  output logic [159:0] host0_tx_data,
  input  logic         host1_rx_valid,
  output logic         host1_rx_ready,
  input  logic [159:0] host1_rx_data,
  output logic         host1_tx_valid,
  input  logic         host1_tx_ready,
  output logic [159:0] host1_tx_data,
  input  logic         host2_rx_valid,
  output logic         host2_rx_ready,
  input  logic [159:0] host2_rx_data,
  output logic         host2_tx_valid,
  input  logic         host2_tx_ready,
  output logic [159:0] host2_tx_data,
  input  logic         host3_rx_valid,
  output logic         host3_rx_ready,
  input  logic [159:0] host3_rx_data,
  output logic         host3_tx_valid,
  input  logic         host3_tx_ready,
  output logic [159:0] host3_tx_data,
  input  logic         host4_rx_valid,
  output logic         host4_rx_ready,
  input  logic [159:0] host4_rx_data,
  output logic         host4_tx_valid,
  input  logic         host4_tx_ready,
  output logic [159:0] host4_tx_data,
  input  logic         host5_rx_valid,
  output logic         host5_rx_ready,
  input  logic [159:0] host5_rx_data,
  output logic         host5_tx_valid,
  input  logic         host5_tx_ready,
  output logic [159:0] host5_tx_data,
  input  logic         host6_rx_valid,
  output logic         host6_rx_ready,
  input  logic [159:0] host6_rx_data,
  output logic         host6_tx_valid,
  input  logic         host6_tx_ready,
  output logic [159:0] host6_tx_data,
  input  logic         host7_rx_valid,
  output logic         host7_rx_ready,
  input  logic [159:0] host7_rx_data,
  output logic         host7_tx_valid,
  input  logic         host7_tx_ready,
  output logic [159:0] host7_tx_data,
  output logic         qm_out_valid,
  input  logic         qm_out_ready,
  output logic [159:0] qm_out_data,
  input  logic         qm_in_valid,
  output logic         qm_in_ready,
  input  logic [159:0] qm_in_data,
  input  logic         ring_req_valid,
  output logic         ring_req_ready,
  input  logic         ring_req_write,
  input  logic [23:0]  ring_req_addr,
  input  logic [31:0]  ring_req_wdata,
  output logic         ring_rsp_valid,
  input  logic         ring_rsp_ready,
  output logic [31:0]  ring_rsp_rdata,
  output logic         ring_rsp_error
);

  logic core_reset_n;
  logic ring_reset_n;

  // partition side of the spine
  logic [7:0] port_up_valid;
  logic [7:0][WORD_W-1:0] port_up_data;
  logic [7:0] port_fifo_credit;
  logic [7:0] port_tag_credit;
  logic [7:0] port_up_credit;
  logic [7:0] port_down_valid;
  logic [7:0][WORD_W-1:0] port_down_data;

  // east side of the spine
  logic [7:0] spine_up_valid;
  logic [7:0][WORD_W-1:0] spine_up_data;
  logic [7:0] spine_fifo_credit;
  logic [7:0] spine_tag_credit;
  logic [7:0] arbiter_up_credit;
  logic [7:0] return_down_valid;
  logic [WORD_W-1:0] return_down_data;
  logic fifo_credit_returned;

  // ring, indexed by the partition that drives it
  logic [7:0] ring_valid;
  logic [7:0][RING_W-1:0] ring_data;
  logic controller_ring_valid;
  logic [RING_W-1:0] controller_ring_data;

  // resets
  hpm_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .test_mode(test_mode),
    .reset_in_n(core_rst_n),
    .reset_out_n(core_reset_n)
  );

  hpm_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .test_mode(test_mode),
    .reset_in_n(ring_rst_n),
    .reset_out_n(ring_reset_n)
  );

  // partitions, ring from the controller through 3, 2, 1, 0, 4, 5, 6, 7
  hpm_port u_port0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .host_rx_valid(host0_rx_valid),
    .host_rx_ready(host0_rx_ready),
    .host_rx_data(host0_rx_data),
    .host_tx_valid(host0_tx_valid),
    .host_tx_ready(host0_tx_ready),
    .host_tx_data(host0_tx_data),
    .up_valid(port_up_valid[0]),
    .up_data(port_up_data[0]),
    .up_credit(port_up_credit[0]),
    .down_valid(port_down_valid[0]),
    .down_data(port_down_data[0]),
    .fifo_credit(port_fifo_credit[0]),
    .tag_credit(port_tag_credit[0]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data(ring_data[0])
  );

  hpm_port u_port1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .host_rx_valid(host1_rx_valid),
    .host_rx_ready(host1_rx_ready),
    .host_rx_data(host1_rx_data),
    .host_tx_valid(host1_tx_valid),
    .host_tx_ready(host1_tx_ready),
    .host_tx_data(host1_tx_data),
    .up_valid(port_up_valid[1]),
    .up_data(port_up_data[1]),
    .up_credit(port_up_credit[1]),
    .down_valid(port_down_valid[1]),
    .down_data(port_down_data[1]),
    .fifo_credit(port_fifo_credit[1]),
    .tag_credit(port_tag_credit[1]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1])
  );

  hpm_port u_port2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .host_rx_valid(host2_rx_valid),
    .host_rx_ready(host2_rx_ready),
    .host_rx_data(host2_rx_data),
    .host_tx_valid(host2_tx_valid),
    .host_tx_ready(host2_tx_ready),
    .host_tx_data(host2_tx_data),
    .up_valid(port_up_valid[2]),
    .up_data(port_up_data[2]),
    .up_credit(port_up_credit[2]),
    .down_valid(port_down_valid[2]),
    .down_data(port_down_data[2]),
    .fifo_credit(port_fifo_credit[2]),
    .tag_credit(port_tag_credit[2]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2])
  );

  hpm_port u_port3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .host_rx_valid(host3_rx_valid),
    .host_rx_ready(host3_rx_ready),
    .host_rx_data(host3_rx_data),
    .host_tx_valid(host3_tx_valid),
    .host_tx_ready(host3_tx_ready),
    .host_tx_data(host3_tx_data),
    .up_valid(port_up_valid[3]),
    .up_data(port_up_data[3]),
    .up_credit(port_up_credit[3]),
    .down_valid(port_down_valid[3]),
    .down_data(port_down_data[3]),
    .fifo_credit(port_fifo_credit[3]),
    .tag_credit(port_tag_credit[3]),
    .ring_in_valid(controller_ring_valid),
    .ring_in_data(controller_ring_data),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3])
  );

  hpm_port u_port4 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32]),
    .host_rx_valid(host4_rx_valid),
    .host_rx_ready(host4_rx_ready),
    .host_rx_data(host4_rx_data),
    .host_tx_valid(host4_tx_valid),
    .host_tx_ready(host4_tx_ready),
    .host_tx_data(host4_tx_data),
    .up_valid(port_up_valid[4]),
    .up_data(port_up_data[4]),
    .up_credit(port_up_credit[4]),
    .down_valid(port_down_valid[4]),
    .down_data(port_down_data[4]),
    .fifo_credit(port_fifo_credit[4]),
    .tag_credit(port_tag_credit[4]),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4])
  );

  hpm_port u_port5 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[47:40]),
    .scan_out(scan_out[47:40]),
    .host_rx_valid(host5_rx_valid),
    .host_rx_ready(host5_rx_ready),
    .host_rx_data(host5_rx_data),
    .host_tx_valid(host5_tx_valid),
    .host_tx_ready(host5_tx_ready),
    .host_tx_data(host5_tx_data),
    .up_valid(port_up_valid[5]),
    .up_data(port_up_data[5]),
    .up_credit(port_up_credit[5]),
    .down_valid(port_down_valid[5]),
    .down_data(port_down_data[5]),
    .fifo_credit(port_fifo_credit[5]),
    .tag_credit(port_tag_credit[5]),
    .ring_in_valid(ring_valid[4]),
    .ring_in_data(ring_data[4]),
    .ring_out_valid(ring_valid[5]),
    .ring_out_data(ring_data[5])
  );

  hpm_port u_port6 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[55:48]),
    .scan_out(scan_out[55:48]),
    .host_rx_valid(host6_rx_valid),
    .host_rx_ready(host6_rx_ready),
    .host_rx_data(host6_rx_data),
    .host_tx_valid(host6_tx_valid),
    .host_tx_ready(host6_tx_ready),
    .host_tx_data(host6_tx_data),
    .up_valid(port_up_valid[6]),
    .up_data(port_up_data[6]),
    .up_credit(port_up_credit[6]),
    .down_valid(port_down_valid[6]),
    .down_data(port_down_data[6]),
    .fifo_credit(port_fifo_credit[6]),
    .tag_credit(port_tag_credit[6]),
    .ring_in_valid(ring_valid[5]),
    .ring_in_data(ring_data[5]),
    .ring_out_valid(ring_valid[6]),
    .ring_out_data(ring_data[6])
  );

  hpm_port u_port7 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[63:56]),
    .scan_out(scan_out[63:56]),
    .host_rx_valid(host7_rx_valid),
    .host_rx_ready(host7_rx_ready),
    .host_rx_data(host7_rx_data),
    .host_tx_valid(host7_tx_valid),
    .host_tx_ready(host7_tx_ready),
    .host_tx_data(host7_tx_data),
    .up_valid(port_up_valid[7]),
    .up_data(port_up_data[7]),
    .up_credit(port_up_credit[7]),
    .down_valid(port_down_valid[7]),
    .down_data(port_down_data[7]),
    .fifo_credit(port_fifo_credit[7]),
    .tag_credit(port_tag_credit[7]),
    .ring_in_valid(ring_valid[6]),
    .ring_in_data(ring_data[6]),
    .ring_out_valid(ring_valid[7]),
    .ring_out_data(ring_data[7])
  );

  // The top's chains 32 to 39 are stitched in layout.
  assign scan_out[71:64] = '0;

  // spine
  for (genvar p = 0; p < 8; p++) begin : g_spine
    hpm_spine_stage #(
      .WIDTH(WORD_W),
      .PULSES(2)
    ) u_up (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .test_mode(test_mode),
      .in_valid(port_up_valid[p]),
      .in_data(port_up_data[p]),
      .in_pulse({port_tag_credit[p], port_fifo_credit[p]}),
      .out_valid(spine_up_valid[p]),
      .out_data(spine_up_data[p]),
      .out_pulse({spine_tag_credit[p], spine_fifo_credit[p]})
    );

    hpm_spine_stage #(
      .WIDTH(WORD_W),
      .PULSES(1)
    ) u_down (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .test_mode(test_mode),
      .in_valid(return_down_valid[p]),
      .in_data(return_down_data),
      .in_pulse(arbiter_up_credit[p]),
      .out_valid(port_down_valid[p]),
      .out_data(port_down_data[p]),
      .out_pulse(port_up_credit[p])
    );
  end

  // QM output
  hpm_arbiter u_arbiter (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .up_valid(spine_up_valid),
    .up_data(spine_up_data),
    .fifo_credit(spine_fifo_credit),
    .tag_credit(spine_tag_credit),
    .up_credit(arbiter_up_credit),
    .qm_out_valid(qm_out_valid),
    .qm_out_ready(qm_out_ready),
    .qm_out_data(qm_out_data)
  );

  // QM input
  assign fifo_credit_returned = qm_out_valid && qm_out_ready && qm_out_data[SB_FIFO_CREDIT];

  hpm_completion_return u_completion_return (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .qm_in_valid(qm_in_valid),
    .qm_in_ready(qm_in_ready),
    .qm_in_data(qm_in_data),
    .down_valid(return_down_valid),
    .down_data(return_down_data),
    .credit_returned(fifo_credit_returned),
    .credit_returned_port(qm_out_data[SB_FIFO_CREDIT_PORT_LO +: 3])
  );

  // register ring
  hpm_ring_ctrl u_ring_ctrl (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_reset_n(core_reset_n),
    .ring_reset_n(ring_reset_n),
    .test_mode(test_mode),
    .ring_req_valid(ring_req_valid),
    .ring_req_ready(ring_req_ready),
    .ring_req_write(ring_req_write),
    .ring_req_addr(ring_req_addr),
    .ring_req_wdata(ring_req_wdata),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_ready(ring_rsp_ready),
    .ring_rsp_rdata(ring_rsp_rdata),
    .ring_rsp_error(ring_rsp_error),
    .ring_out_valid(controller_ring_valid),
    .ring_out_data(controller_ring_data),
    .ring_in_valid(ring_valid[7]),
    .ring_in_data(ring_data[7])
  );

endmodule
