// Reset synchronizer, bypassed in scan
module hpm_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage_n;
  logic second_stage_n;

  // These are the design's only flops with an asynchronous clear, and they
  // stay off the scan chains.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage_n <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  assign reset_out_n = test_mode ? reset_in_n : second_stage_n;

endmodule
