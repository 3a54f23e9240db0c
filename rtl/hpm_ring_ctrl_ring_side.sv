// Ring controller, ring_clk side. An accepted request is held in registers and
// announced to the core side by flipping the sequence bit. We take the answer
// once the core side returns the same sequence bit, so a stale answer is never
// taken.
module hpm_ring_ctrl_ring_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_seen_n,
  input  logic        ring_req_valid,
  output logic        ring_req_ready,
  input  logic        ring_req_write,
  input  logic [23:0] ring_req_addr,
  input  logic [31:0] ring_req_wdata,
  output logic        ring_rsp_valid,
  input  logic        ring_rsp_ready,
  output logic [31:0] ring_rsp_rdata,
  output logic        ring_rsp_error,
  output logic        request_sequence,
  output logic        request_write,
  output logic [23:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        answer_sequence,
  input  logic        core_idle,
  input  logic [31:0] answer_rdata,
  input  logic        answer_error
);

  logic handshake_rst_n;
  logic answer_sequence_sync;
  logic core_idle_sync;
  logic waiting;
  logic accept;
  logic answered;
  logic finish;
  logic waiting_next;
  logic response_next;

  // The handshake restarts from zero on a reset of either side.
  assign handshake_rst_n = rst_n && core_reset_seen_n;

  hpm_sync u_answer_sync (
    .clk(clk),
    .rst_n(handshake_rst_n),
    .async_in(answer_sequence),
    .sync_out(answer_sequence_sync)
  );

  hpm_sync u_idle_sync (
    .clk(clk),
    .rst_n(handshake_rst_n),
    .async_in(core_idle),
    .sync_out(core_idle_sync)
  );

  assign accept = ring_req_valid && ring_req_ready;
  assign answered = (answer_sequence_sync == request_sequence);

  // A core reset while we wait ends the access with an error.
  assign finish = waiting && (!core_reset_seen_n || answered);

  // request
  always_ff @(posedge clk) begin
    if (accept) begin
      request_write <= ring_req_write;
      request_addr <= ring_req_addr;
      request_wdata <= ring_req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      request_sequence <= 1'b0;
    end else if (accept) begin
      request_sequence <= !request_sequence;
    end
  end

  // access state
  assign waiting_next = accept || (waiting && !finish);
  assign response_next = finish || (ring_rsp_valid && !ring_rsp_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      ring_rsp_valid <= 1'b0;
      ring_req_ready <= 1'b0;
    end else begin
      waiting <= waiting_next;
      ring_rsp_valid <= response_next;
      ring_req_ready <= !waiting_next && !response_next && core_reset_seen_n && core_idle_sync && answered;
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_rsp_rdata <= '0;
      ring_rsp_error <= 1'b0;
    end else if (finish) begin
      ring_rsp_rdata <= core_reset_seen_n ? answer_rdata : '0;
      ring_rsp_error <= !core_reset_seen_n || answer_error;
    end
  end

  // checks
  one_access: assert property (@(posedge clk) disable iff (!rst_n) (waiting || ring_rsp_valid) |-> !ring_req_ready);
  response_holds: assert property (@(posedge clk) disable iff (!rst_n) (ring_rsp_valid && !ring_rsp_ready) |=> (ring_rsp_valid && $stable(ring_rsp_rdata) && $stable(ring_rsp_error)));

endmodule
