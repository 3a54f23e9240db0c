// Firmware side of the register ring: one access at a time, responses checked by the scoreboard
package hpm_ring_agent_pkg;
  import hpm_ref_model::*;
  import hpm_bench_pkg::*;
  import hpm_scoreboard_pkg::*;

  class ring_request;
    bit         write;
    bit [23:0]  address;
    bit [31:0]  wdata;
    bit         accepted;
    bit         done;
    bit         reset_hit;
    bit         error;
    bit [31:0]  rdata;
    int         accept_edge;
    ring_expect prediction;
  endclass

  class ring_agent;
    scoreboard   sb;
    bench_random rng;
    ring_request queue[$];
    ring_request current;
    int          rsp_ready_percent = 100;
    int          accesses = 0;
    int          longest = 0;

    bit          req_valid;
    bit          req_write;
    bit [23:0]   req_address;
    bit [31:0]   req_wdata;
    bit          rsp_ready;

    bit          last_rsp_valid;
    bit          last_rsp_moved = 1;
    bit [32:0]   last_rsp;

    function new(scoreboard board, bit [63:0] seed);
      sb = board;
      rng = new(seed ^ 64'h0000_2196_0000_0000);
    endfunction

    // Both sides of && and || may be evaluated, so a handle is tested for null on its own
    function bit outstanding();
      if (current == null)
        return 0;
      return current.accepted;
    endfunction

    function bit waiting();
      if (current == null)
        return 0;
      return !current.accepted;
    endfunction

    // Called once a ring cycle, before the next edge, with the core edge count at that edge
    function void step(bit req_ready, bit rsp_valid, bit [31:0] rsp_rdata, bit rsp_error, int core_edge);
      bit moved;
      rsp_ready = rng.chance(rsp_ready_percent);
      if (last_rsp_valid && !last_rsp_moved && (!rsp_valid || {rsp_error, rsp_rdata} != last_rsp))
        bench_log::fail("ring response changed before it moved");
      if (rsp_valid && !outstanding())
        bench_log::fail("ring response with no request outstanding");
      if (outstanding() && req_ready)
        bench_log::fail("ring_req_ready high while an access is outstanding");
      moved = rsp_valid && rsp_ready;
      last_rsp_valid = rsp_valid;
      last_rsp_moved = moved;
      last_rsp = {rsp_error, rsp_rdata};
      if (moved && outstanding()) begin
        current.error = rsp_error;
        current.rdata = rsp_rdata;
        current.done = 1;
        if (core_edge - current.accept_edge > longest)
          longest = core_edge - current.accept_edge;
        if (current.reset_hit) begin
          if (!rsp_error)
            bench_log::fail($sformatf("ring access %06h that a core reset interrupted answered without error",
                                      current.address));
          current.prediction.error_known = 0;
          current.prediction.data_known = 0;
        end
        sb.ring_end(current.prediction, rsp_error, rsp_rdata, core_edge);
        current = null;
      end
      if (current == null && queue.size() > 0)
        current = queue.pop_front();
      req_valid = 0;
      if (waiting()) begin
        req_valid = 1;
        req_write = current.write;
        req_address = current.address;
        req_wdata = current.wdata;
        if (req_ready) begin
          current.accepted = 1;
          current.accept_edge = core_edge;
          current.prediction = sb.ring_begin(current.write, current.address, current.wdata, core_edge);
          accesses++;
        end
      end
    endfunction

    // A core reset: the outstanding access must end with an error
    function void core_reset();
      if (outstanding()) begin
        current.reset_hit = 1;
        sb.reset_cut(current.prediction);
      end
    endfunction

    // A ring reset: the outstanding access is never answered
    function void ring_reset();
      if (outstanding()) begin
        current.done = 1;
        sb.ring_lost(current.prediction);
        current = null;
      end
      req_valid = 0;
      last_rsp_valid = 0;
      last_rsp_moved = 1;
    endfunction

    function bit idle();
      return current == null && queue.size() == 0;
    endfunction
  endclass

endpackage
