// hpm_completion_return: words that the QM sends without a FIFO credit, with or without a core reset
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

  function automatic logic [WORD_W-1:0] word_for(int port);
    logic [WORD_W-1:0] w = '0;
    w[SB_KIND_LO +: 3] = KIND_REQUEST;
    w[SB_PORT_LO +: 3] = 3'(port);
    return w;
  endfunction

  task automatic qm_word(int port);
    qm_in_valid = 1'b1;
    qm_in_data = word_for(port);
    @(negedge clk);
    qm_in_valid = 1'b0;
  endtask

  task automatic return_credits(int port, int count);
    credit_returned = 1'b1;
    credit_returned_port = 3'(port);
    repeat (count) @(negedge clk);
    credit_returned = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // A core reset of the given length in cycles of rst_n. qm_in_ready falls at
  // the first edge. The QM raises a word for the port after that edge, in the
  // first cycle with qm_in_ready at 0 when late is 0 (as a QM does that
  // decided to send at that edge, on a credit that it held) or late cycles
  // after it, and keeps it offered until it moves.
  task automatic reset_with_word(int port, int cycles, int late);
    rst_n = 1'b0;
    @(negedge clk);
    repeat (late) @(negedge clk);
    qm_in_valid = 1'b1;
    qm_in_data = word_for(port);
    if (cycles > late + 1)
      repeat (cycles - late - 1) @(negedge clk);
    rst_n = 1'b1;
    while (!qm_in_ready) @(negedge clk);
    @(negedge clk);
    qm_in_valid = 1'b0;
    @(negedge clk);
  endtask

  initial begin
    if (selected("completion_return")) begin
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      @(negedge clk);

      // two credits returned for port 5, then two words spend them
      return_credits(5, 2);
      qm_word(5);
      qm_word(5);

      case (case_name())
        "qm_keeps_fifo_credits": begin
          planted("third word to port 5, which has returned two FIFO credits");
          qm_word(5);
          @(negedge clk);
        end
        "raised_in_reset": begin
          return_credits(4, 1);
          planted("word to port 4 raised in the second cycle of a core reset, after the QM's credits went to 0");
          reset_with_word(4, 6, 1);
        end
        "kept_without_credit": begin
          planted("word to port 1, which holds no FIFO credit, raised as qm_in_ready falls and kept through a core reset");
          reset_with_word(1, 6, 0);
        end
        "kept_then_another": begin
          return_credits(3, 1);
          reset_with_word(3, 4, 0);
          // the kept word spent one of these: the count is 0 again
          return_credits(3, 1);
          planted("word to port 3 after a kept word and a single credit returned after the reset");
          qm_word(3);
          @(negedge clk);
        end
        "legal": begin
          // a word raised on a credit as qm_in_ready falls, kept through a short and a long reset
          return_credits(2, 2);
          reset_with_word(2, 1, 0);
          return_credits(2, 9);
          repeat (8) qm_word(2);
          return_credits(6, 1);
          reset_with_word(6, 20, 0);
          return_credits(6, 2);
          qm_word(6);
        end
        default: unknown_case("completion_return");
      endcase
    end
  end

endmodule
