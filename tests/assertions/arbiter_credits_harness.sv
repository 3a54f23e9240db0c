// hpm_arbiter_credits: a sixteenth credit of one port on a four-bit counter that nothing takes
module arbiter_credits_harness (input logic clk);
  import assertion_harness_pkg::*;

  logic       rst_n = 1'b0;
  logic [7:0] credit = '0;
  logic       load = 1'b0;
  logic       pick_valid;
  logic [2:0] pick_port;

  hpm_arbiter_credits #(
    .COUNT_W(4)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .credit(credit),
    .load(load),
    .pick_valid(pick_valid),
    .pick_port(pick_port)
  );

  initial begin
    if (selected("arbiter_credits")) begin
      repeat (3) @(negedge clk);
      rst_n = 1'b1;

      // a credit taken in its own cycle
      credit[2] = 1'b1;
      load = 1'b1;
      @(negedge clk);
      credit[2] = 1'b0;
      load = 1'b0;

      case (case_name())
        "no_overflow": begin
          credit[2] = 1'b1;
          for (int i = 0; i < 15; i++)
            @(negedge clk);
          planted("sixteenth credit of port 2 with the count at 15 and load low");
          @(negedge clk);
          credit = '0;
        end
        "legal": ;
        default: unknown_case("arbiter_credits");
      endcase
    end
  end

endmodule
