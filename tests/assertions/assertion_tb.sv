// Harness top for the RTL assertions: one unit is driven into a forbidden condition per run
package assertion_harness_pkg;

  function automatic bit selected(string unit);
    string chosen;
    if (!$value$plusargs("unit=%s", chosen))
      return 0;
    return chosen == unit;
  endfunction

  function automatic string case_name();
    string chosen = "";
    void'($value$plusargs("case=%s", chosen));
    return chosen;
  endfunction

  // The make rule takes the first assertion message after this line as the verdict.
  function automatic void planted(string what);
    $display("PLANT %s at %0t ps: %s", case_name(), $time, what);
  endfunction

  function automatic void unknown_case(string unit);
    $display("HARNESS unit %s has no case '%s'", unit, case_name());
  endfunction

endpackage

module assertion_tb;
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  sync_fifo_harness u_sync_fifo (.clk(clk));
  arbiter_fifo_harness u_arbiter_fifo (.clk(clk));
  arbiter_credits_harness u_arbiter_credits (.clk(clk));
  arbiter_harness u_arbiter (.clk(clk));
  completion_return_harness u_completion_return (.clk(clk));
  downstream_harness u_downstream (.clk(clk));
  upstream_harness u_upstream (.clk(clk));
  ring_core_side_harness u_ring_core_side (.clk(clk));
  ring_ring_side_harness u_ring_ring_side (.clk(clk));
  ring_node_harness u_ring_node (.clk(clk));

  // A run that gets here has not seen its assertion fire.
  initial begin
    #400;
    $display("HARNESS END without an assertion failure");
    $finish;
  end

endmodule
