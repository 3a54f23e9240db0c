// Register-ring controller: the two clock sides and their views of each
// other's reset
module hpm_ring_ctrl
  import hpm_pkg::*;
(
  input  logic              core_clk,
  input  logic              ring_clk,
  input  logic              core_reset_n,
  input  logic              ring_reset_n,
  input  logic              test_mode,
  input  logic              ring_req_valid,
  output logic              ring_req_ready,
  input  logic              ring_req_write,
  input  logic [23:0]       ring_req_addr,
  input  logic [31:0]       ring_req_wdata,
  output logic              ring_rsp_valid,
  input  logic              ring_rsp_ready,
  output logic [31:0]       ring_rsp_rdata,
  output logic              ring_rsp_error,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,
  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data
);

  logic core_reset_seen_n;
  logic ring_reset_seen_n;
  logic request_sequence;
  logic request_write;
  logic [23:0] request_addr;
  logic [31:0] request_wdata;
  logic answer_sequence;
  logic core_idle;
  logic [31:0] answer_rdata;
  logic answer_error;

  // Each side sees the other's reset, however short, and until the other side
  // has left it, registered on its own clock.
  hpm_reset_sync u_core_reset_seen (
    .clk(ring_clk),
    .test_mode(test_mode),
    .reset_in_n(core_reset_n),
    .reset_out_n(core_reset_seen_n)
  );

  hpm_reset_sync u_ring_reset_seen (
    .clk(core_clk),
    .test_mode(test_mode),
    .reset_in_n(ring_reset_n),
    .reset_out_n(ring_reset_seen_n)
  );

  hpm_ring_ctrl_ring_side u_ring_side (
    .clk(ring_clk),
    .rst_n(ring_reset_n),
    .core_reset_seen_n(core_reset_seen_n),
    .ring_req_valid(ring_req_valid),
    .ring_req_ready(ring_req_ready),
    .ring_req_write(ring_req_write),
    .ring_req_addr(ring_req_addr),
    .ring_req_wdata(ring_req_wdata),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_ready(ring_rsp_ready),
    .ring_rsp_rdata(ring_rsp_rdata),
    .ring_rsp_error(ring_rsp_error),
    .request_sequence(request_sequence),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .answer_sequence(answer_sequence),
    .core_idle(core_idle),
    .answer_rdata(answer_rdata),
    .answer_error(answer_error)
  );

  hpm_ring_ctrl_core_side u_core_side (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .ring_reset_seen_n(ring_reset_seen_n),
    .core_reset_echo_n(core_reset_seen_n),
    .request_sequence(request_sequence),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .answer_sequence(answer_sequence),
    .core_idle(core_idle),
    .answer_rdata(answer_rdata),
    .answer_error(answer_error),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data)
  );

endmodule
