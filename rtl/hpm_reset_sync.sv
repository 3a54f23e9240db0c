// Reset synchronizer, held inactive in scan
//
// Two stages with an asynchronous clear catch a reset pulse however short and
// hold it until two edges of clk after it ends. Two plain stages behind them
// register both edges of that reset again, so that the output falls and rises
// only on an edge of clk and every register that it drives sees it as timed
// data. The output falls two or three edges after the input falls and rises
// four edges after the input rises.
module hpm_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage_n;
  logic second_stage_n;
  logic third_stage_n;
  logic fourth_stage_n;

  // These two are the design's only flops with an asynchronous clear. All
  // four stay off the scan chains.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage_n <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  always_ff @(posedge clk) begin
    third_stage_n <= second_stage_n;
    fourth_stage_n <= third_stage_n;
  end

  // In scan the internal reset is held inactive rather than taken from the pin,
  // so that the pin reaches nothing but the first two stages in any mode.
  assign reset_out_n = fourth_stage_n || test_mode;

endmodule
