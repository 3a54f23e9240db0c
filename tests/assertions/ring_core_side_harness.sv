// hpm_ring_ctrl_core_side: flits that come back unasked, changed or with a hop count left
module ring_core_side_harness (input logic clk);
  import assertion_harness_pkg::*;
  import hpm_pkg::*;

  localparam logic [23:0] ADDRESS = 24'h0A_0010;

  logic              rst_n = 1'b0;
  logic              core_reset_echo_n = 1'b1;
  logic              request_sequence = 1'b0;
  logic              request_write = 1'b0;
  logic [23:0]       request_addr = ADDRESS;
  logic [31:0]       request_wdata = '0;
  logic              answer_sequence;
  logic              core_idle;
  logic [31:0]       answer_rdata;
  logic              answer_error;
  logic              ring_out_valid;
  logic [RING_W-1:0] ring_out_data;
  logic              ring_in_valid = 1'b0;
  logic [RING_W-1:0] ring_in_data = '0;

  hpm_ring_ctrl_core_side dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_reset_seen_n(1'b1),
    .core_reset_echo_n(core_reset_echo_n),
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

  function automatic logic [RING_W-1:0] response(logic [23:0] address, int hop);
    logic [RING_W-1:0] flit = '0;
    flit[RING_ADDR_LO +: 24] = address;
    flit[RING_DATA_LO +: 32] = 32'h1234_5678;
    flit[RING_RESPONSE] = 1'b1;
    flit[RING_HOP_LO +: 3] = 3'(hop);
    return flit;
  endfunction

  // a read of ADDRESS sent round the ring
  task automatic start_read();
    request_sequence = !request_sequence;
    while (!ring_out_valid)
      @(negedge clk);
    repeat (3) @(negedge clk);
  endtask

  task automatic return_flit(logic [RING_W-1:0] flit);
    ring_in_valid = 1'b1;
    ring_in_data = flit;
    @(negedge clk);
    ring_in_valid = 1'b0;
  endtask

  initial begin
    if (selected("ring_core_side")) begin
      repeat (3) @(negedge clk);
      rst_n = 1'b1;

      // the ring side's echo of the core reset falls and rises, so the core side starts
      core_reset_echo_n = 1'b0;
      repeat (4) @(negedge clk);
      core_reset_echo_n = 1'b1;
      repeat (4) @(negedge clk);

      // one read answered in full
      start_read();
      return_flit(response(ADDRESS, 0));
      while (answer_sequence != request_sequence)
        @(negedge clk);
      repeat (2) @(negedge clk);

      case (case_name())
        "flit_expected": begin
          planted("a response flit of the last read arrives again with the core side idle");
          return_flit(response(ADDRESS, 0));
          @(negedge clk);
        end
        "flit_is_ours": begin
          start_read();
          planted("the response flit carries another address");
          return_flit(response(ADDRESS ^ 24'h00_0004, 0));
          @(negedge clk);
        end
        "flit_went_round": begin
          start_read();
          planted("the response flit comes back with hop 5");
          return_flit(response(ADDRESS, 5));
          @(negedge clk);
        end
        "legal": ;
        default: unknown_case("ring_core_side");
      endcase
    end
  end

endmodule
