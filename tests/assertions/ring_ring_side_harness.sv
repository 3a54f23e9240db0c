// hpm_ring_ctrl_ring_side: ready during an access, and a held response that changes
module ring_ring_side_harness (input logic clk);
  import assertion_harness_pkg::*;

  logic        rst_n = 1'b0;
  logic        ring_req_valid = 1'b0;
  logic        ring_req_ready;
  logic        ring_rsp_valid;
  logic        ring_rsp_ready = 1'b1;
  logic [31:0] ring_rsp_rdata;
  logic        ring_rsp_error;
  logic        request_sequence;
  logic        request_write;
  logic [23:0] request_addr;
  logic [31:0] request_wdata;
  logic        answer_sequence = 1'b0;
  logic [31:0] answer_rdata = '0;

  hpm_ring_ctrl_ring_side dut (
    .clk(clk),
    .rst_n(rst_n),
    .core_reset_seen_n(1'b1),
    .ring_req_valid(ring_req_valid),
    .ring_req_ready(ring_req_ready),
    .ring_req_write(1'b0),
    .ring_req_addr(24'h0A_0010),
    .ring_req_wdata(32'd0),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_ready(ring_rsp_ready),
    .ring_rsp_rdata(ring_rsp_rdata),
    .ring_rsp_error(ring_rsp_error),
    .request_sequence(request_sequence),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .answer_sequence(answer_sequence),
    .core_idle(1'b1),
    .answer_rdata(answer_rdata),
    .answer_error(1'b0)
  );

  // a request taken, answered by the core side with data
  task automatic access(logic [31:0] data);
    while (!ring_req_ready)
      @(negedge clk);
    ring_req_valid = 1'b1;
    @(negedge clk);
    ring_req_valid = 1'b0;
    repeat (2) @(negedge clk);
    answer_rdata = data;
    @(negedge clk);
    answer_sequence = request_sequence;
    while (!ring_rsp_valid)
      @(negedge clk);
  endtask

  initial begin
    if (selected("ring_ring_side")) begin
      repeat (3) @(negedge clk);
      rst_n = 1'b1;

      // one access answered and taken
      access(32'h0000_1111);
      @(negedge clk);

      case (case_name())
        "one_access": begin
          while (!ring_req_ready)
            @(negedge clk);
          ring_req_valid = 1'b1;
          @(negedge clk);
          ring_req_valid = 1'b0;
          planted("ring_req_ready high while the access waits (forced to 1)");
          force dut.ring_req_ready = 1'b1;
          @(negedge clk);
          release dut.ring_req_ready;
        end
        "response_holds": begin
          ring_rsp_ready = 1'b0;
          access(32'h0000_2222);
          @(negedge clk);
          answer_rdata = 32'h0000_3333;
          planted("the held response loads new answer data (finish forced to 1)");
          force dut.finish = 1'b1;
          @(negedge clk);
          release dut.finish;
          @(negedge clk);
        end
        "legal": ;
        default: unknown_case("ring_ring_side");
      endcase
    end
  end

endmodule
