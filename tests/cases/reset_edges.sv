// Synchronized resets change only in the time step of a rising edge of their clock
module reset_edge_check (
  input logic clk,
  input logic test_mode,
  input logic reset_out_n
);

  realtime last_rise = -1.0;

  always @(posedge clk)
    last_rise = $realtime;

  // The first settling of the start state is not an edge of the design
  always @(reset_out_n)
    if (!test_mode && $realtime > 0.0 && $realtime != last_rise)
      $error("%m: reset changed to %b at %0.3f ns, last rising edge of its clock at %0.3f ns",
             reset_out_n, $realtime, last_rise);

endmodule

bind hpm_reset_sync reset_edge_check u_reset_edge_check (
  .clk(clk),
  .test_mode(test_mode),
  .reset_out_n(reset_out_n)
);

bind hpm_port reset_edge_check u_reset_edge_check (
  .clk(core_clk),
  .test_mode(1'b0),
  .reset_out_n(rst_n)
);
