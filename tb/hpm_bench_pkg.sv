// Bench-wide log, random numbers and limits
package hpm_bench_pkg;

  // A timeout header later than this past its last tick is a missing timeout. The bound is loose
  // because a full queue of the partition's own headers stalls the tracker.
  localparam int TIMEOUT_LATE = 2000;

  // Allowance past the QUARANTINE-th tick for the reset quarantines to end, in cycles. Every entry
  // of a port ends on the same tick and takes the tracker's slot one cycle at a time.
  localparam int RESET_SLACK = 24;

  // Tracker entries of a port: the most the specification allows until the QM has counted the
  // tag credits that come back after the first reset
  int tracker_entries = 48;
  bit tracker_entries_known = 0;

  class bench_log;
    static int errors = 0;
    static int cycle = 0;
    static int shown = 0;
    static int limit = 40;

    static function void fail(string message);
      errors++;
      if (shown < limit) begin
        $display("ERROR cycle %0d: %s", cycle, message);
        shown++;
      end
      if (shown == limit) begin
        $display("ERROR further errors not shown");
        shown++;
      end
    endfunction

    static function void note(string message);
      $display("NOTE cycle %0d: %s", cycle, message);
    endfunction
  endclass

  // xorshift64*, the same sequence in every simulator
  class bench_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function bit [31:0] word32();
      bit [63:0] value = next();
      return value[63:32];
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      bit [63:0] value;
      if (high <= low)
        return low;
      value = next();
      return low + int'(value[62:32] % 31'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    // one call at a time, since simulators order the operands of a concatenation differently
    function bit [127:0] bits128();
      bit [63:0] high = next();
      bit [63:0] low = next();
      return {high, low};
    endfunction

    function bit [159:0] bits160();
      bit [127:0] header = bits128();
      bit [31:0] sideband = word32();
      return {sideband, header};
    endfunction
  endclass

endpackage
