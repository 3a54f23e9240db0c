// Shifts a pattern through every chain and checks each scan output
//
// chains.svh comes from the netlist and gives each chain's flop count and
// whether it inverts. Every flop starts unknown, so a chain of N flops shows
// nothing known before the Nth rising edge, and from then on the pattern that
// went in N edges earlier.
module hpm_scan_shift #(
  parameter int WIDTH = 8,
  parameter int SEED = 1
) (
  input  logic             clk,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out
);

  `include "chains.svh"

  localparam int ALTERNATING = 32;
  localparam int SHIFTS = CHAIN_LONGEST + 256;

  bit   pattern [WIDTH][SHIFTS];
  logic seen    [WIDTH][SHIFTS + 1];
  int   failures;

  initial begin
    int unsigned state;

    if (CHAINS != WIDTH) $fatal(1, "chains.svh lists %0d chains, the design has %0d", CHAINS, WIDTH);
    state = SEED;
    for (int chain = 0; chain < WIDTH; chain++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        if (shift < ALTERNATING) pattern[chain][shift] = (shift + chain) % 2;
        else pattern[chain][shift] = state[16];
        state = state * 1103515245 + 12345 + chain;
      end
    end

    // Shift, one bit a cycle, sampling each output between the edges
    for (int chain = 0; chain < WIDTH; chain++) scan_in[chain] = pattern[chain][0];
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < WIDTH; chain++) begin
        seen[chain][shift] = scan_out[chain];
        if (shift < SHIFTS) scan_in[chain] = pattern[chain][shift];
      end
    end

    // Compare
    failures = 0;
    for (int chain = 0; chain < WIDTH; chain++) check_chain(chain);
    $display("SCAN shifted %0d bits through %0d chains, longest %0d flops", SHIFTS, WIDTH, CHAIN_LONGEST);
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL on %0d of %0d chains", failures, WIDTH);
    $finish;
  end

  // A chain passes when its output is first known after exactly its length
  // and follows the pattern from then on.
  task automatic check_chain(int chain);
    int length = CHAIN_LENGTH[chain];
    bit inverted = CHAIN_INVERTED[chain];
    int first_known = -1;
    int wrong = 0;
    int first_wrong = -1;

    for (int shift = 1; shift <= SHIFTS; shift++) begin
      if (first_known < 0 && !$isunknown(seen[chain][shift])) first_known = shift;
      if (shift >= length && seen[chain][shift] !== (pattern[chain][shift - length] ^ inverted)) begin
        wrong++;
        if (first_wrong < 0) first_wrong = shift;
      end
    end

    if (first_known == length && wrong == 0) begin
      $display("chain %0d: %0d flops, pattern out after exactly %0d shifts%s", chain, length, length,
               inverted ? ", inverted" : "");
      return;
    end
    failures++;
    $display("SCAN FAIL chain %0d: netlist gives %0d flops%s, output first known after %0d shifts, %0d of %0d bits wrong from shift %0d, pattern %s",
             chain, length, inverted ? " inverting" : "", first_known, wrong, SHIFTS - length + 1, first_wrong,
             lag_text(chain));
  endtask

  // Where the output follows the pattern after all, for the failure message
  function automatic string lag_text(int chain);
    for (int lag = 1; lag < SHIFTS - 16; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1;
        for (int shift = lag; shift <= SHIFTS && match; shift++)
          if (seen[chain][shift] !== (pattern[chain][shift - lag] ^ polarity[0])) match = 0;
        if (match) return $sformatf("seen at a lag of %0d%s", lag, polarity ? ", inverted" : "");
      end
    end
    return "not seen at any lag";
  endfunction

endmodule
