// hpm_arbiter_fifo: a sixth word into the five entries, a pop with none held
module arbiter_fifo_harness (input logic clk);
  import assertion_harness_pkg::*;

  logic       rst_n = 1'b0;
  logic       in_valid = 1'b0;
  logic [7:0] in_data = '0;
  logic       bypass = 1'b0;
  logic       pop = 1'b0;
  logic       head_valid;
  logic [7:0] head_data;

  hpm_arbiter_fifo #(
    .WIDTH(8),
    .DEPTH(5)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .in_valid(in_valid),
    .in_data(in_data),
    .bypass(bypass),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head_data)
  );

  initial begin
    if (selected("arbiter_fifo")) begin
      repeat (3) @(negedge clk);
      rst_n = 1'b1;

      // one bypassed word, one stored and popped
      in_valid = 1'b1;
      in_data = 8'h21;
      bypass = 1'b1;
      @(negedge clk);
      bypass = 1'b0;
      in_data = 8'h22;
      @(negedge clk);
      in_valid = 1'b0;
      pop = 1'b1;
      @(negedge clk);
      pop = 1'b0;

      case (case_name())
        "no_overflow": begin
          for (int i = 0; i < 5; i++) begin
            in_valid = 1'b1;
            in_data = 8'(i + 3);
            @(negedge clk);
          end
          planted("sixth word into the five entries, neither bypassed nor popped");
          @(negedge clk);
          in_valid = 1'b0;
        end
        "no_underflow": begin
          planted("pop with no word held");
          pop = 1'b1;
          @(negedge clk);
          pop = 1'b0;
        end
        "legal": ;
        default: unknown_case("arbiter_fifo");
      endcase
    end
  end

endmodule
