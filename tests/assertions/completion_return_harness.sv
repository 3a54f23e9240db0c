// hpm_completion_return: the QM sends a third word to port 5 on two FIFO credits
module completion_return_harness (input logic clk);
  import assertion_harness_pkg::*;
  import hpm_pkg::*;

  logic              rst_n = 1'b0;
  logic              qm_in_valid = 1'b0;
  logic              qm_in_ready;
  logic [WORD_W-1:0] qm_in_data = '0;
  logic [7:0]        down_valid;
  logic [WORD_W-1:0] down_data;
  logic              credit_returned = 1'b0;
  logic [2:0]        credit_returned_port = '0;

  hpm_completion_return dut (
    .clk(clk),
    .rst_n(rst_n),
    .qm_in_valid(qm_in_valid),
    .qm_in_ready(qm_in_ready),
    .qm_in_data(qm_in_data),
    .down_valid(down_valid),
    .down_data(down_data),
    .credit_returned(credit_returned),
    .credit_returned_port(credit_returned_port)
  );

  task automatic qm_word(int port);
    qm_in_valid = 1'b1;
    qm_in_data = '0;
    qm_in_data[SB_KIND_LO +: 3] = KIND_REQUEST;
    qm_in_data[SB_PORT_LO +: 3] = 3'(port);
    @(negedge clk);
    qm_in_valid = 1'b0;
  endtask

  initial begin
    if (selected("completion_return")) begin
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      @(negedge clk);

      // two credits returned for port 5, then two words spend them
      credit_returned = 1'b1;
      credit_returned_port = 3'd5;
      repeat (2) @(negedge clk);
      credit_returned = 1'b0;
      repeat (2) @(negedge clk);
      qm_word(5);
      qm_word(5);

      case (case_name())
        "qm_keeps_fifo_credits": begin
          planted("third word to port 5, which has returned two FIFO credits");
          qm_word(5);
          @(negedge clk);
        end
        "legal": ;
        default: unknown_case("completion_return");
      endcase
    end
  end

endmodule
