// hpm_sync_fifo: push into a full FIFO, pop from an empty one
module sync_fifo_harness (input logic clk);
  import assertion_harness_pkg::*;

  logic       rst_n = 1'b0;
  logic       push = 1'b0;
  logic       pop = 1'b0;
  logic [7:0] push_data = '0;
  logic [7:0] head_data;
  logic       empty;
  logic       full;
  logic [2:0] count;

  hpm_sync_fifo #(
    .WIDTH(8),
    .POINTER_W(2)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .push(push),
    .push_data(push_data),
    .pop(pop),
    .head_data(head_data),
    .empty(empty),
    .full(full),
    .count(count)
  );

  initial begin
    if (selected("sync_fifo")) begin
      repeat (3) @(negedge clk);
      rst_n = 1'b1;

      // one word in and out
      push = 1'b1;
      push_data = 8'h11;
      @(negedge clk);
      push = 1'b0;
      pop = 1'b1;
      @(negedge clk);
      pop = 1'b0;

      case (case_name())
        "no_overflow": begin
          for (int i = 0; i < 4; i++) begin
            push = 1'b1;
            push_data = 8'(i + 2);
            @(negedge clk);
          end
          planted("fifth push into the four-word FIFO");
          @(negedge clk);
          push = 1'b0;
        end
        "no_underflow": begin
          planted("pop from the empty FIFO");
          pop = 1'b1;
          @(negedge clk);
          pop = 1'b0;
        end
        "legal": ;
        default: unknown_case("sync_fifo");
      endcase
    end
  end

endmodule
