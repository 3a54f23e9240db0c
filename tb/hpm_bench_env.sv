// Bench environment: agents, configuration as firmware writes it, and the runs
package hpm_bench_env_pkg;
  import hpm_ref_model::*;
  import hpm_bench_pkg::*;
  import hpm_scoreboard_pkg::*;
  import hpm_host_agent_pkg::*;
  import hpm_qm_agent_pkg::*;
  import hpm_ring_agent_pkg::*;

  localparam int HOSTS = 8;
  localparam realtime RING_PERIOD = 10.0;

  // apertures of the standard configuration
  localparam bit [63:0] PF0_BAR0 = 64'h0000_0000_8000_0000;
  localparam bit [63:0] PF0_BAR1 = 64'h0000_0040_0000_0000;
  localparam bit [63:0] PF0_VF_BAR0 = 64'h0000_0000_9000_0000;
  localparam bit [63:0] PF0_VF_BAR1 = 64'h0000_0100_0000_0000;
  localparam bit [63:0] PF1_BAR0 = 64'h0000_0000_A000_0000;
  localparam bit [63:0] PF1_BAR1 = 64'h0000_0080_0000_0000;
  localparam bit [63:0] PF1_VF_BAR0 = 64'h0000_0000_B000_0000;
  localparam bit [63:0] PF1_VF_BAR1 = 64'h0000_0200_0000_0000;
  localparam bit [63:0] PF2_BAR0 = 64'h0000_0000_C000_0000;
  localparam bit [63:0] PF2_BAR1 = 64'h0001_0000_0000_0000;
  localparam bit [63:0] PF3_BAR0 = 64'h0000_0000_D000_0000;

  // functions that the standard configuration reaches
  localparam int STANDARD_FUNCTIONS[14] = '{'h00, 'h01, 'h02, 'h03, 'h04, 'h05, 'h06, 'h07, 'h40, 'h41, 'h42, 'h43, 'h80, 'hC0};

  // ports whose own queues the registers run fills
  localparam int STREAM_PORTS[3] = '{0, 5, 6};

  class bench_env;
    string       test_name;
    bit [63:0]   seed;
    realtime     core_period;
    scoreboard   sb;
    host_agent   hosts [HOSTS];
    qm_agent     qm;
    ring_agent   ring;
    bench_random rng;

    // the module counts the rising edges of both clocks
    int          cycle = 0;
    int          ring_cycle = 0;
    realtime     core_edge_time = 0.0;
    event        pins;
    bit          core_reset_pin = 0;
    bit          ring_reset_pin = 0;

    // core side: blind before a reset has acted, quiet while outputs must be zero
    bit          core_blind = 1;
    bit          core_quiet = 0;
    int          release_steps = 0;
    bit          ring_blind = 1;
    bit          ring_quiet = 0;
    int          ring_release_steps = 0;
    int          core_side_release = 0;
    int          ring_ready_check = 3;
    int          reset_release_edge = 0;
    bit          qm_in_ready_due = 0;
    int          qm_in_ready_edge = 0;

    // outputs sampled by the module before each step
    logic         host_rx_ready [HOSTS];
    logic         host_tx_valid [HOSTS];
    logic [159:0] host_tx_data [HOSTS];
    logic         qm_out_valid;
    logic [159:0] qm_out_data;
    logic         qm_in_ready;
    logic         ring_req_ready;
    logic         ring_rsp_valid;
    logic [31:0]  ring_rsp_rdata;
    logic         ring_rsp_error;

    // inputs for the module to drive after each step
    bit           host_rx_valid [HOSTS];
    word_t        host_rx_data [HOSTS];
    bit           host_tx_ready [HOSTS];
    bit           qm_in_valid;
    word_t        qm_in_data;
    bit           qm_out_ready;
    bit           ring_req_valid;
    bit           ring_req_write;
    bit [23:0]    ring_req_addr;
    bit [31:0]    ring_req_wdata;
    bit           ring_rsp_ready;

    // last cycle's outputs, for the hold rules
    bit           tx_held [HOSTS];
    logic [159:0] tx_last [HOSTS];
    int           tx_first [HOSTS];
    bit           out_held = 0;
    logic [159:0] out_last;
    int           out_first;

    // directed cases
    word_t        saved_read;
    word_t        second_read;
    int           case_base;
    int           case_mark;
    int           case_count[2];
    int           case_entries[4];
    int           case_edge[2];
    bit           outcome_new;
    realtime      access_time;
    realtime      reset_fall_time;
    int           collision_delay [PORTS];
    bit           collision_last [PORTS];
    bit           collision_sent [PORTS];
    int           collision_base [PORTS];

    // qm_in at the edge just passed, watched for kept_word_reset
    bit           watch_on = 0;
    word_t        watch_word;
    logic         watch_ready = 1'b0;
    logic         watch_ready_before = 1'b0;
    int           watch_fall;
    int           watch_first_low;
    int           watch_ready_edge;
    int           watch_moved;
    int           watch_broken;
    int           kept_lowest;
    int           kept_highest;
    int           kept_credits_edge;

    // rates
    bit measuring = 0;
    int measure_cycles = 0;
    int qm_out_headers = 0;
    int qm_in_words = 0;
    int port_rx_words = 0;
    int port_tx_words = 0;
    int measured_port = 0;
    bit check_rx_ready = 0;

    function new(string name, bit [63:0] seed_value, realtime period);
      test_name = name;
      seed = seed_value;
      core_period = period;
      rng = new(seed);
      sb = new();
      qm = new(sb, seed);
      ring = new(sb, seed);
      for (int h = 0; h < HOSTS; h++)
        hosts[h] = new(h, sb, seed);
      drive_core_idle();
    endfunction

    // The last core edge before the coming ring edge, half a ring period away
    function int ring_edge_cycle();
      realtime ahead = $realtime + RING_PERIOD / 2 - core_edge_time;
      int edges = int'($floor(ahead / core_period));
      if (real'(edges) * core_period == ahead)
        edges--;
      return cycle + edges;
    endfunction

    function bit known1(logic value);
      return !$isunknown(value);
    endfunction

    function void core_step();
      int edge_next = cycle + 1;
      bench_log::cycle = cycle;

      if (watch_on)
        watch_qm_in(cycle);
      watch_ready_before = watch_ready;
      watch_ready = qm_in_ready;

      if (core_blind) begin
        drive_core_idle();
        if (qm.keep_in_reset)
          qm_keep_step(edge_next);
        return;
      end

      if (core_quiet) begin
        for (int h = 0; h < HOSTS; h++)
          if (host_rx_ready[h] !== 1'b0 || host_tx_valid[h] !== 1'b0)
            bench_log::fail($sformatf("host %0d ready or valid output not 0 in core reset", h));
        if (qm_out_valid !== 1'b0 || qm_in_ready !== 1'b0)
          bench_log::fail("QM ready or valid output not 0 in core reset");
        if (release_steps == 0) begin
          // offer everything, so that any acceptance in reset shows
          for (int h = 0; h < HOSTS; h++) begin
            host_rx_valid[h] = 1'b1;
            host_rx_data[h] = rng.bits160();
            host_tx_ready[h] = 1'b1;
          end
          qm_in_valid = 1'b1;
          qm_in_data = rng.bits160();
          qm_out_ready = 1'b1;
          // a kept word stays as it is
          if (qm.keep_in_reset)
            qm.offer(edge_next, 1'b0);
          if (qm.in_valid)
            qm_in_data = qm.in_data;
          return;
        end
        // outputs stay 0 up to the fifth edge after the release, while real words wait for ready
        release_steps--;
        if (release_steps == 0) begin
          core_quiet = 0;
          qm_in_ready_due = 1;
          qm_in_ready_edge = edge_next + 8;
        end
        for (int h = 0; h < HOSTS; h++) begin
          hosts[h].offer(edge_next);
          host_rx_valid[h] = hosts[h].rx_valid;
          host_rx_data[h] = hosts[h].rx_data;
          host_tx_ready[h] = 1'b1;
        end
        qm.offer(edge_next, 1'b0);
        qm_in_valid = qm.in_valid;
        if (qm.in_valid)
          qm_in_data = qm.in_data;
        qm_out_ready = 1'b1;
        return;
      end

      // unknown controls after reset
      for (int h = 0; h < HOSTS; h++)
        if (!known1(host_rx_ready[h]) || !known1(host_tx_valid[h]) || (host_tx_valid[h] && $isunknown(host_tx_data[h])))
          bench_log::fail($sformatf("host %0d output unknown", h));
      if (!known1(qm_out_valid) || !known1(qm_in_ready) || (qm_out_valid && $isunknown(qm_out_data)))
        bench_log::fail("QM output unknown");
      if (qm_in_ready_due && edge_next >= qm_in_ready_edge && qm_in_ready !== 1'b1)
        bench_log::fail("qm_in_ready low outside a core reset");

      // valid and data hold until the word moves
      for (int h = 0; h < HOSTS; h++) begin
        if (tx_held[h] && (host_tx_valid[h] !== 1'b1 || host_tx_data[h] !== tx_last[h]))
          bench_log::fail($sformatf("host %0d tx word dropped or changed before it moved", h));
        if (host_tx_valid[h] === 1'b1 && !tx_held[h])
          tx_first[h] = cycle;
      end
      if (out_held && (qm_out_valid !== 1'b1 || qm_out_data !== out_last))
        bench_log::fail("qm_out word dropped or changed before it moved");
      if (qm_out_valid === 1'b1 && !out_held)
        out_first = cycle;

      // inputs for the coming edge
      for (int h = 0; h < HOSTS; h++) begin
        hosts[h].offer(edge_next);
        host_rx_valid[h] = hosts[h].rx_valid;
        host_rx_data[h] = hosts[h].rx_data;
        host_tx_ready[h] = hosts[h].tx_ready();
      end
      qm.offer(edge_next, qm_in_ready === 1'b1);
      qm_in_valid = qm.in_valid;
      qm_in_data = qm.in_data;
      qm_out_ready = qm.out_ready();

      // transfers at the coming edge: outputs first, they reflect earlier decisions
      if (qm_out_valid === 1'b1 && qm_out_ready) begin
        sb.on_qm_out(qm_out_data, out_first, edge_next);
        qm.on_out(qm_out_data, edge_next);
        if (measuring && qm_out_data[130:128] != KIND_CREDIT)
          qm_out_headers++;
      end
      out_held = qm_out_valid === 1'b1 && !qm_out_ready;
      out_last = qm_out_data;
      for (int h = 0; h < HOSTS; h++) begin
        if (host_tx_valid[h] === 1'b1 && host_tx_ready[h]) begin
          sb.on_host_tx(h, host_tx_data[h], tx_first[h], edge_next);
          hosts[h].on_tx(host_tx_data[h], edge_next);
          if (measuring && h == measured_port)
            port_tx_words++;
        end
        tx_held[h] = host_tx_valid[h] === 1'b1 && !host_tx_ready[h];
        tx_last[h] = host_tx_data[h];
      end
      for (int h = 0; h < HOSTS; h++) begin
        if (host_rx_valid[h] && host_rx_ready[h] === 1'b1) begin
          sb.on_host_rx(h, host_rx_data[h], edge_next);
          hosts[h].rx_moved();
          if (measuring && h == measured_port)
            port_rx_words++;
        end
        if (check_rx_ready && h == measured_port && host_rx_ready[h] !== 1'b1)
          bench_log::fail($sformatf("host %0d rx_ready fell with nothing to hold it", h));
      end
      if (qm_in_valid && qm_in_ready === 1'b1) begin
        sb.on_qm_in(qm_in_data, edge_next);
        qm.in_moved(edge_next);
        if (measuring)
          qm_in_words++;
      end
      if (measuring)
        measure_cycles++;
      if (edge_next % 8 == 0)
        sb.tick(edge_next);
    endfunction

    // A QM that keeps its word through a core reset learns of the reset from qm_in_ready alone. A
    // word that moves after the pin fell cannot leave before the reset clears it, because no host
    // or QM output moves in this phase. The scoreboard is therefore not told of it.
    function void qm_keep_step(int edge_next);
      qm.offer(edge_next, qm_in_ready === 1'b1);
      qm_in_valid = qm.in_valid;
      qm_in_data = qm.in_data;
      if (qm_in_valid && qm_in_ready === 1'b1)
        qm.in_moved(edge_next);
    endfunction

    // The watched word must stay on qm_in unchanged from its first edge with qm_in_ready at 0 and
    // move at the first edge with qm_in_ready at 1
    function void watch_qm_in(int now);
      bit offered = qm_in_valid && qm_in_data == watch_word;
      if (watch_fall < 0 && watch_ready === 1'b0 && watch_ready_before === 1'b1)
        watch_fall = now - 1;
      if (watch_moved >= 0 || watch_broken >= 0)
        return;
      if (watch_first_low >= 0 && watch_ready === 1'b1 && watch_ready_edge < 0)
        watch_ready_edge = now;
      if (offered && watch_ready === 1'b1) begin
        watch_moved = now;
      end else if (offered && watch_first_low < 0) begin
        watch_first_low = now;
      end else if (!offered && watch_first_low >= 0) begin
        watch_broken = now;
        bench_log::fail($sformatf("case kept_word_reset: the kept word was withdrawn or changed at edge %0d, before it moved", now));
      end
    endfunction

    function void drive_core_idle();
      for (int h = 0; h < HOSTS; h++) begin
        host_rx_valid[h] = 1'b0;
        host_rx_data[h] = '0;
        host_tx_ready[h] = 1'b0;
        tx_held[h] = 0;
      end
      qm_in_valid = 1'b0;
      qm_in_data = '0;
      qm_out_ready = 1'b0;
      out_held = 0;
    endfunction

    function void ring_step();
      if (ring_blind) begin
        ring_req_valid = 1'b0;
        ring_rsp_ready = 1'b0;
        return;
      end
      // outputs stay 0 up to the fifth ring edge after the release
      if (ring_quiet) begin
        if (ring_req_ready !== 1'b0 || ring_rsp_valid !== 1'b0)
          bench_log::fail("ring ready or response not 0 in ring reset");
        ring_req_valid = 1'b0;
        ring_rsp_ready = 1'b1;
        if (ring_release_steps == 0)
          return;
        ring_release_steps--;
        if (ring_release_steps > 0)
          return;
        ring_quiet = 0;
      end
      if (!known1(ring_req_ready) || !known1(ring_rsp_valid) || $isunknown({ring_rsp_error, ring_rsp_rdata}))
        bench_log::fail("ring output unknown");
      if ((!core_reset_pin || cycle < core_side_release) && ring_cycle >= ring_ready_check && ring_req_ready !== 1'b0)
        bench_log::fail("ring_req_ready high in a core reset");
      ring.step(ring_req_ready === 1'b1, ring_rsp_valid === 1'b1, ring_rsp_rdata, ring_rsp_error, ring_edge_cycle());
      ring_req_valid = ring.req_valid;
      ring_req_write = ring.req_write;
      ring_req_addr = ring.req_address;
      ring_req_wdata = ring.req_wdata;
      ring_rsp_ready = ring.rsp_ready;
    endfunction

    // Waits and ring accesses

    // Waits count edges rather than wait for events: simulators differ on an event that fires
    // in the time step in which the wait starts.
    task wait_ring(int cycles);
      int target = ring_cycle + cycles;
      wait (ring_cycle >= target);
    endtask

    task wait_core(int cycles);
      int target = cycle + cycles;
      wait (cycle >= target);
    endtask

    task ring_wait(ring_request r);
      int guard = 0;
      while (!r.done) begin
        wait_ring(1);
        guard++;
        if (guard > 4000) begin
          bench_log::fail($sformatf("ring access %06h never answered", r.address));
          ring.current = null;
          break;
        end
      end
    endtask

    function ring_request ring_post(bit write, bit [23:0] address, bit [31:0] data);
      ring_request r = new();
      r.write = write;
      r.address = address;
      r.wdata = data;
      ring.queue.push_back(r);
      return r;
    endfunction

    function void ring_write(bit [23:0] address, bit [31:0] data);
      void'(ring_post(1, address, data));
    endfunction

    function void ring_check(bit [23:0] address);
      void'(ring_post(0, address, 0));
    endfunction

    // Wait until every posted ring access has been answered
    task ring_sync();
      int guard = 0;
      while (!ring.idle() && guard < 200000) begin
        wait_ring(1);
        guard++;
      end
      if (!ring.idle()) begin
        bench_log::fail("ring accesses never answered");
        ring.queue.delete();
        ring.current = null;
      end
    endtask

    function bit [23:0] reg_address(int port, int unit, int offset);
      return {1'b0, port < 0, 3'(port < 0 ? 0 : port), 3'(unit), 16'(offset)};
    endfunction

    function void table_write(int port, int unit, int index, bit [63:0] value);
      ring_write(reg_address(port, unit, 8 * index), value[31:0]);
      ring_write(reg_address(port, unit, 8 * index + 4), value[63:32]);
    endfunction

    // Resets: the bench module drives the pins from core_reset_pin and ring_reset_pin

    function void set_pins(bit core_value, bit ring_value);
      if ((core_reset_pin && !core_value) || (ring_reset_pin && !ring_value))
        reset_fall_time = $realtime;
      core_reset_pin = core_value;
      ring_reset_pin = ring_value;
      -> pins;
    endfunction

    // The internal core reset falls at the second edge after the pin. The ring side registers it
    // in two more ring edges, and ring_req_ready falls at the third. The specification allows the
    // fourth, for a metastable first sample, and the check holds the simulated design to the third.
    task core_reset(int cycles, realtime offset = -1.0);
      wait_core(1);
      #((offset > 0.0) ? offset : core_period / 4);
      set_pins(0, ring_reset_pin);
      core_blind = 1;
      qm_in_ready_due = 0;
      ring_ready_check = 32'h7FFF_FFFF;
      sb.core_reset_begin();
      if (!qm.keep_in_reset)
        qm.restart();
      for (int h = 0; h < HOSTS; h++)
        hosts[h].reset();
      ring.core_reset();
      wait_core(2);
      ring_ready_check = ring_cycle + 3;
      wait_core(3);
      core_quiet = 1;
      core_blind = 0;
      wait_core(cycles);
      #(core_period / 4);
      set_pins(1, ring_reset_pin);
      release_steps = 5;
      core_side_release = cycle + 5;
      reset_release_edge = cycle + 1;
      sb.core_reset_end(cycle + 1);
    endtask

    // The internal ring reset falls at the second ring edge after the pin, and the ring side's
    // registers follow at the third, one edge ahead of the specification's bound as above
    task ring_reset(int cycles, realtime offset = 1.0);
      wait_ring(1);
      #(offset);
      set_pins(core_reset_pin, 0);
      ring_blind = 1;
      ring.ring_reset();
      wait_ring(3);
      ring_quiet = 1;
      ring_blind = 0;
      wait_ring(cycles);
      #1.0;
      set_pins(core_reset_pin, 1);
      ring_release_steps = 5;
    endtask

    task power_on_reset();
      wait_core(5);
      core_blind = 0;
      core_quiet = 1;
      wait_ring(3);
      ring_blind = 0;
      ring_quiet = 1;
      wait_ring(1);
      #1.0;
      set_pins(0, 1);
      ring_release_steps = 5;
      wait_core(8);
      #(core_period / 4);
      set_pins(1, 1);
      release_steps = 5;
      core_side_release = cycle + 5;
      reset_release_edge = cycle + 1;
      sb.core_reset_end(cycle + 1);
    endtask

    // Configuration, as firmware writes it


    function void bar_write(int port, int pf, int bar, bit [63:0] base, int size);
      int offset = 'h40 * pf + 'h08 + 'h0C * bar;
      if (base[31:0] != 0)
        ring_write(reg_address(port, UNIT_CLASSIFIER, offset), base[31:0]);
      if (base[63:32] != 0)
        ring_write(reg_address(port, UNIT_CLASSIFIER, offset + 4), base[63:32]);
      ring_write(reg_address(port, UNIT_CLASSIFIER, offset + 8), 32'(size));
    endfunction

    function bit [31:0] pf_ctrl(bit enable, bit vf_enable, int num_vfs, int stride_log2);
      return {14'd0, 2'(stride_log2), 2'd0, 6'(num_vfs), 6'd0, vf_enable, enable};
    endfunction

    function void configure_classifier(int port);
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'h04), {16'h0080, 16'h0100});
      bar_write(port, 0, 0, PF0_BAR0, 16);
      bar_write(port, 0, 1, PF0_BAR1, 20);
      bar_write(port, 0, 2, PF0_VF_BAR0, 12);
      bar_write(port, 0, 3, PF0_VF_BAR1, 16);
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'h00), pf_ctrl(1, 1, 6, 1));
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'h44), {16'h0010, 16'h0200});
      bar_write(port, 1, 0, PF1_BAR0, 13);
      bar_write(port, 1, 1, PF1_BAR1, 32);
      bar_write(port, 1, 2, PF1_VF_BAR0, 14);
      bar_write(port, 1, 3, PF1_VF_BAR1, 20);
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'h40), pf_ctrl(1, 1, 3, 0));
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'h84), {16'h0000, 16'h0300});
      bar_write(port, 2, 0, PF2_BAR0, 12);
      bar_write(port, 2, 1, PF2_BAR1, 47);
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'h80), pf_ctrl(1, 0, 0, 0));
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'hC4), {16'h0000, 16'h0400});
      bar_write(port, 3, 0, PF3_BAR0, 12);
    endfunction

    function bit [63:0] d_entry(bit valid, bit memory_enable, bit [15:0] queue_set);
      return {32'd0, queue_set, 14'd0, memory_enable, valid};
    endfunction

    function bit [63:0] u_entry(bit valid, bit bus_master, bit msix, bit window, bit [15:0] rid,
                                          int vector_base, int vector_count);
      return {6'd0, 10'(vector_count), 7'd0, 9'(vector_base), rid, 12'd0, window, msix, bus_master, valid};
    endfunction

    // functions that the standard configuration reaches

    function bit [15:0] standard_rid(int f);
      case (f)
        'h00: return 16'h0100;
        'h40: return 16'h0200;
        'h80: return 16'h0300;
        'hC0: return 16'h0400;
        default: return (f < 'h40) ? 16'(16'h0180 + 2 * (f - 1)) : 16'(16'h0210 + (f - 'h41));
      endcase
    endfunction

    function bit [63:0] standard_d(int f);
      return d_entry(f != 'h06, f != 'h05, 16'(16'h1000 + f));
    endfunction

    function bit [63:0] standard_u(int f);
      bit [15:0] rid = standard_rid(f);
      case (f)
        'h00: return u_entry(1, 1, 1, 1, rid, 0, 4);
        'h01: return u_entry(1, 1, 1, 1, rid, 4, 2);
        'h02: return u_entry(1, 1, 1, 1, rid, 510, 4);
        'h03: return u_entry(1, 1, 0, 0, rid, 20, 2);
        'h04: return u_entry(1, 0, 1, 0, rid, 6, 2);
        'h05: return u_entry(1, 1, 1, 0, rid, 8, 1);
        'h06: return u_entry(1, 1, 1, 0, rid, 9, 1);
        'h07: return u_entry(0, 1, 1, 0, rid, 0, 0);
        'h40: return u_entry(1, 1, 1, 0, rid, 10, 3);
        'h41: return u_entry(1, 1, 1, 0, rid, 13, 1);
        'h42: return u_entry(1, 1, 1, 0, rid, 14, 2);
        'h43: return u_entry(0, 1, 1, 0, rid, 0, 0);
        'h80: return u_entry(1, 1, 1, 0, rid, 17, 0);
        default: return u_entry(1, 1, 1, 0, rid, 16, 1);
      endcase
    endfunction

    function bit [63:0] standard_window(int f);
      case (f)
        'h00: return {32'h0010_00FF, 32'h0010_0000};
        'h01: return {32'hFFFF_FFFF, 32'h0000_0000};
        'h02: return {32'h0000_0201, 32'h0000_0200};
        default: return 64'd0;
      endcase
    endfunction

    function void configure_tables(int port);
      foreach (STANDARD_FUNCTIONS[i]) begin
        int f = STANDARD_FUNCTIONS[i];
        if (f != 'h07 && f != 'hC0)
          table_write(port, UNIT_TABLE_D, f, standard_d(f));
        table_write(port, UNIT_TABLE_U, f, standard_u(f));
        if (standard_u(f)[3])
          table_write(port, UNIT_WINDOW, f, standard_window(f));
      end
      for (int v = 0; v <= 16; v++)
        ring_write(reg_address(port, UNIT_REMAP, 4 * v), 32'hA500_0000 | 32'(v * 32'h0001_0101));
      ring_write(reg_address(port, UNIT_REMAP, 4 * 510), 32'h5A00_01FE);
      ring_write(reg_address(port, UNIT_REMAP, 4 * 511), 32'h5A00_01FF);
    endfunction

    // After a core reset no entry leaves its quarantine until TICK and QUARANTINE are written
    function void tracker_after_reset();
      ring_write(reg_address(-1, UNIT_TRACKER, 'h00), 32'd64);
      ring_write(reg_address(-1, UNIT_TRACKER, 'h08), 32'd4);
    endfunction

    task configure_standard();
      tracker_after_reset();
      configure_classifier(-1);
      configure_tables(-1);
      ring_sync();
      bench_log::note("configuration written");
    endtask

    // BARs that the standard configuration leaves at 0. PF 2 has VF Enable clear and PF 3 is
    // disabled, so these decode nothing until a run enables them.
    function void spare_bars_write(int port);
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'h80 + 'h20), 32'h0008_0000);
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'h80 + 'h24), 32'h0000_0500);
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'h80 + 'h28), 32'd13);
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'h80 + 'h2C), 32'h0010_0000);
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'h80 + 'h30), 32'h0004_0000);
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'h80 + 'h34), 32'd14);
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'hC0 + 'h14), 32'h0000_4000);
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'hC0 + 'h18), 32'h0000_0600);
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'hC0 + 'h1C), 32'd14);
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'hC0 + 'h20), 32'h0100_0000);
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'hC0 + 'h24), 32'h0000_0700);
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'hC0 + 'h28), 32'd12);
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'hC0 + 'h2C), 32'h0200_0000);
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'hC0 + 'h30), 32'h0000_0800);
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'hC0 + 'h34), 32'd15);
    endfunction

    function void classifier_check_all(int port);
      for (int pf = 0; pf < 4; pf++)
        for (int offset = 'h00; offset <= 'h34; offset += 4)
          ring_check(reg_address(port, UNIT_CLASSIFIER, 'h40 * pf + offset));
    endfunction

    function void fence_check_all(int port);
      for (int k = 0; k < 8; k++)
        ring_check(reg_address(port, UNIT_FLR, 'h40 + 4 * k));
    endfunction

    // Traffic set-ups

    function void standard_qm_functions();
      for (int p = 0; p < PORTS; p++) begin
        qm.functions[p].delete();
        foreach (STANDARD_FUNCTIONS[i])
          qm.functions[p].push_back(int'(STANDARD_FUNCTIONS[i]));
        qm.functions[p].push_back('h00);
        qm.functions[p].push_back('h01);
        qm.functions[p].push_back('h40);
        qm.functions[p].push_back('h41);
      end
    endfunction

    function void traffic(bit on, int host_percent, int qm_percent);
      for (int h = 0; h < HOSTS; h++) begin
        hosts[h].enabled = on;
        hosts[h].rx_percent = host_percent;
      end
      qm.enabled = on;
      qm.in_percent = qm_percent;
    endfunction

    function bit credits_home();
      for (int p = 0; p < PORTS; p++)
        if (qm.fifo_credits[p] != FIFO_SLOTS || qm.tag_credits[p] != tracker_entries)
          return 0;
      return 1;
    endfunction

    // The entry count is the number of tag credits that each port returns after the first reset
    function void learn_entries();
      if (tracker_entries_known)
        return;
      for (int p = 1; p < PORTS; p++)
        if (qm.tag_credits[p] != qm.tag_credits[0])
          bench_log::fail($sformatf("port %0d returned %0d tag credits after the reset, port 0 %0d",
                                    p, qm.tag_credits[p], qm.tag_credits[0]));
      if (qm.tag_credits[0] < 24 || qm.tag_credits[0] > MAX_ENTRIES)
        bench_log::fail($sformatf("%0d tag credits after the reset, outside 24 to 48", qm.tag_credits[0]));
      else
        tracker_entries = qm.tag_credits[0];
      tracker_entries_known = 1;
      bench_log::note($sformatf("%0d tracker entries a port", tracker_entries));
    endfunction

    // A local written in a loop that waits can read wrong after the loop in one of the simulators,
    // so the loop conditions call functions instead
    task wait_credits();
      int guard = 0;
      while (!sb.all_ticks_enabled() && guard < 20000) begin
        wait_core(8);
        guard += 8;
      end
      for (int p = 0; p < PORTS; p++)
        if (!sb.ticks_enabled[p])
          bench_log::fail($sformatf("port %0d: TICK and QUARANTINE not both written since the core reset", p));
      if (!tracker_entries_known) begin
        while (sb.all_ticks_enabled() && cycle < sb.reset_quarantine_latest() + PORTS * MAX_ENTRIES)
          wait_core(8);
        learn_entries();
      end
      guard = 0;
      while (!credits_home() && guard < 4000) begin
        wait_core(8);
        guard += 8;
      end
      for (int p = 0; p < PORTS; p++)
        if (qm.fifo_credits[p] != FIFO_SLOTS || qm.tag_credits[p] != tracker_entries)
          bench_log::fail($sformatf("port %0d: QM holds %0d FIFO and %0d tag credits of %0d and %0d",
                                    p, qm.fifo_credits[p], qm.tag_credits[p], FIFO_SLOTS, tracker_entries));
    endtask

    function bit quiet();
      if (sb.pending_words() != 0 || !qm.idle_out())
        return 0;
      for (int h = 0; h < HOSTS; h++)
        if (hosts[h].rx_valid || hosts[h].owed.size() > 0 || hosts[h].directed.size() > 0)
          return 0;
      return 1;
    endfunction

    task drain(int limit);
      int guard = 0;
      traffic(0, 100, 100);
      for (int h = 0; h < HOSTS; h++) begin
        hosts[h].hold_completions = 0;
        hosts[h].tx_mode = 0;
      end
      qm.out_mode = 0;
      while (!quiet() && guard < limit) begin
        wait_core(16);
        guard += 16;
      end
      wait_core(64);
      sb.settle(cycle);
      if (!quiet())
        bench_log::fail($sformatf("traffic did not drain: %0d words still expected, %0d reads open at the QM",
                                  sb.pending_words(), qm.open_reads()));
    endtask

    // End of every run: drain, wait out quarantines, read counters, count credits
    task finish_checks();
      int longest_quarantine = 0;
      bench_log::note("draining");
      drain(20000);
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < tracker_entries; k++)
          if (sb.entries[p][k].state == ENTRY_QUARANTINE && sb.entries[p][k].quarantine_high > longest_quarantine)
            longest_quarantine = sb.entries[p][k].quarantine_high;
      if (longest_quarantine > cycle)
        wait_core(longest_quarantine - cycle + 8);
      sb.tick(cycle);
      wait_credits();
      for (int p = 0; p < PORTS; p++) begin
        ring_check(reg_address(p, UNIT_TRACKER, 'h0C));
        ring_check(reg_address(p, UNIT_TRACKER, 'h10));
      end
      ring_sync();
      sb.final_check();
    endtask

    task measure(int cycles);
      qm_out_headers = 0;
      qm_in_words = 0;
      port_rx_words = 0;
      port_tx_words = 0;
      measure_cycles = 0;
      measuring = 1;
      wait_core(cycles);
      measuring = 0;
    endtask

    function int per_kcycle(int count);
      return (measure_cycles == 0) ? 0 : (count * 1000) / measure_cycles;
    endfunction

    // Directed QM words

    function word_t qm_memory(int port, int f, bit write, bit [63:0] address, int length, int qm_tag = -1);
      word_t w = '0;
      bit four = address[63:32] != 0;
      w[127:0] = rng.bits128();
      w[31:29] = {1'b0, write, four};
      w[28:24] = TYPE_MEMORY;
      w[9:0] = 10'(length);
      if (!write) begin
        int tag = (qm_tag >= 0) ? qm_tag : qm.free_tag(port);
        qm.tag_in_use[port][tag] = 1;
        w[47:40] = 8'(tag);
      end
      if (four) begin
        w[95:64] = address[63:32];
        w[127:98] = address[31:2];
      end else begin
        w[95:66] = address[31:2];
      end
      return qm.sideband(w, KIND_REQUEST, port, 8'(f));
    endfunction

    function word_t qm_msix(int port, int f, int vector);
      word_t w = '0;
      w[127:0] = rng.bits128();
      w[31:29] = 3'b010;
      w[28:24] = TYPE_MEMORY;
      w[9:0] = 10'd1;
      w[105:96] = 10'(vector);
      return qm.sideband(w, KIND_MSIX, port, 8'(f));
    endfunction

    function word_t qm_other(int port, int f, bit [2:0] kind);
      word_t w = '0;
      w[127:0] = rng.bits128();
      w[31:29] = {1'b0, w[30:29]};
      w[28:24] = TYPE_CONFIG0;
      return qm.sideband(w, kind, port, 8'(f));
    endfunction

    // addresses inside the standard windows
    function bit [63:0] window_address(int f, int index);
      case (f)
        'h00: return 64'h0000_0001_0000_0000 + 64'(index % 256) * 64'h1000 + 64'h40;
        'h02: return 64'h0000_0000_0020_0000 + 64'(index % 2) * 64'h1000 + 64'h80;
        default: return 64'h0000_0123_4560_0000 + 64'(index) * 64'h1000 + 64'h100;
      endcase
    endfunction

    task qm_reads(int port, int f, int count);
      for (int i = 0; i < count; i++)
        qm.directed.push_back(qm_memory(port, f, 0, window_address(f, i), rng.range(1, 8)));
    endtask

    task wait_until_reads(int port, int count);
      int guard = 0;
      while (hosts[port].reads_seen < count && guard < 6000) begin
        wait_core(4);
        guard += 4;
      end
      if (hosts[port].reads_seen < count)
        bench_log::fail($sformatf("host %0d saw %0d reads, expected %0d", port, hosts[port].reads_seen, count));
    endtask

    task wait_flr_done(int port, int count);
      int guard = 0;
      while (sb.flr[port].done_count < count && guard < 8000) begin
        wait_core(4);
        guard += 4;
      end
      if (sb.flr[port].done_count < count)
        bench_log::fail($sformatf("port %0d FLR_DONE never came", port));
    endtask

    function bit flr_any_active();
      for (int p = 0; p < PORTS; p++)
        if (sb.flr[p].active)
          return 1;
      return 0;
    endfunction

    task flr_every_port(bit [7:0] target);
      int guard = 0;
      ring_write(reg_address(-1, UNIT_FLR, 'h00), 32'(target));
      ring_sync();
      while (flr_any_active() && guard < 8000) begin
        wait_core(4);
        guard += 4;
      end
      if (flr_any_active())
        bench_log::fail($sformatf("FLR %02h written to every port: FLR_DONE missing", target));
    endtask

    task wait_directed();
      int guard = 0;
      while ((qm.directed.size() > 0 || qm.in_valid) && guard < 8000) begin
        wait_core(4);
        guard += 4;
      end
      if (qm.directed.size() > 0)
        bench_log::fail($sformatf("the QM could not send %0d words", qm.directed.size()));
    endtask

    task wait_quiet(int limit);
      int guard = 0;
      while (!quiet() && guard < limit) begin
        wait_core(8);
        guard += 8;
      end
    endtask

    task hosts_directed_only();
      for (int h = 0; h < HOSTS; h++) begin
        hosts[h].enabled = 0;
        hosts[h].most_parts = 1;
      end
      qm.enabled = 0;
    endtask

    function word_t host_memory(bit write, bit [63:0] address, int length, bit long_form = 0);
      word_t w = rng.bits160();
      bit four = address[63:32] != 0 || long_form;
      w[31:29] = {1'b0, write, four};
      w[28:24] = TYPE_MEMORY;
      w[9:0] = 10'(length);
      if (four) begin
        w[95:64] = address[63:32];
        w[127:98] = address[31:2];
      end else begin
        w[95:66] = address[31:2];
      end
      return w;
    endfunction

    function word_t host_routed(bit [4:0] tlp_type, bit [2:0] fmt, bit [15:0] target);
      word_t w = rng.bits160();
      w[31:29] = fmt;
      w[28:24] = tlp_type;
      w[95:80] = target;
      return w;
    endfunction

    function word_t host_completion(bit [15:0] rid, int tag, int length, int byte_count);
      word_t w = rng.bits160();
      w[31:29] = 3'b010;
      w[28:24] = TYPE_COMPLETION;
      w[9:0] = 10'(length);
      w[47:45] = 3'd0;
      w[43:32] = 12'(byte_count);
      w[95:80] = rid;
      w[79:72] = 8'(tag);
      return w;
    endfunction

    task print_statistics();
      $display("NOTE statuses on qm_out host traffic: OK %0d, UNMATCHED %0d, DISABLED %0d, FENCED %0d",
               sb.status_seen[STATUS_OK], sb.status_seen[STATUS_UNMATCHED], sb.status_seen[STATUS_DISABLED],
               sb.status_seen[STATUS_FENCED]);
      $display("NOTE own headers: UNMATCHED %0d, DISABLED %0d, WINDOW %0d, FENCED %0d, TIMEOUT %0d, FLR_DISCARD %0d",
               sb.own_headers_seen[STATUS_UNMATCHED], sb.own_headers_seen[STATUS_DISABLED],
               sb.own_headers_seen[STATUS_WINDOW], sb.own_headers_seen[STATUS_FENCED],
               sb.own_headers_seen[STATUS_TIMEOUT], sb.own_headers_seen[STATUS_FLR_DISCARD]);
      $display("NOTE completions that met the end of their read: %0d delivered, %0d dropped",
               sb.races_delivered, sb.races_dropped);
      $display("NOTE dropped completions: %0d sure, %0d of all reached the QM with the discard flag",
               sb.drops_seen, sb.discards_seen);
    endtask

    // Sustained mixed traffic on every port and both QM directions

    task test_workload();
      configure_standard();
      standard_qm_functions();
      wait_credits();
      traffic(1, 100, 100);
      wait_core(400);
      measure(2000);
      $display("FIGURE qm_out_per_kcycle %0d", per_kcycle(qm_out_headers));
      $display("FIGURE qm_in_per_kcycle %0d", per_kcycle(qm_in_words));
      if (qm_out_headers < measure_cycles)
        bench_log::fail($sformatf("qm_out carried %0d headers in %0d cycles", qm_out_headers, measure_cycles));
      if (qm_in_words < measure_cycles)
        bench_log::fail($sformatf("qm_in carried %0d words in %0d cycles", qm_in_words, measure_cycles));
      for (int h = 0; h < HOSTS; h++)
        if (hosts[h].sent == 0 || hosts[h].received == 0)
          bench_log::fail($sformatf("port %0d saw no traffic", h));
      finish_checks();
      print_statistics();
    endtask

    // Host 0 alone back to back, and the QM sending to port 0 alone

    task test_one_port();
      configure_standard();
      for (int p = 0; p < PORTS; p++) begin
        qm.functions[p].delete();
        qm.functions[p] = '{'h00, 'h01, 'h40, 'h41, 'h42};
      end
      wait_credits();
      qm.port_mask = 8'h01;
      qm.outside_percent = 0;
      qm.other_weight = 0;
      qm.read_weight = 10;
      qm.msix_in_range = 1;
      hosts[0].completion_delay_low = 4;
      hosts[0].completion_delay_high = 16;
      hosts[0].enabled = 1;
      hosts[0].rx_percent = 100;
      qm.enabled = 1;
      qm.in_percent = 100;
      wait_core(400);
      measured_port = 0;
      check_rx_ready = 1;
      measure(2000);
      check_rx_ready = 0;
      $display("FIGURE port_rx_per_kcycle %0d", per_kcycle(port_rx_words));
      $display("FIGURE port_tx_per_kcycle %0d", per_kcycle(port_tx_words));
      if (port_rx_words < measure_cycles)
        bench_log::fail($sformatf("host 0 rx moved %0d words in %0d cycles", port_rx_words, measure_cycles));
      if (port_tx_words < measure_cycles)
        bench_log::fail($sformatf("host 0 tx moved %0d words in %0d cycles", port_tx_words, measure_cycles));
      finish_checks();
    endtask

    // One header at a time on each port, from the rx handshake to qm_out

    task latency_word(int host, word_t w);
      hosts[host].directed.push_back(w);
      wait_quiet(400);
      wait_core(24);
    endtask

    task test_latency();
      configure_standard();
      standard_qm_functions();
      wait_credits();
      hosts_directed_only();
      wait_core(100);
      sb.max_latency = 0;
      sb.latency_samples = 0;
      for (int h = 0; h < HOSTS; h++) begin
        hosts[h].completion_delay_low = 40;
        hosts[h].completion_delay_high = 40;
        latency_word(h, host_memory(0, PF0_BAR0 + 64'h100, 4));
        latency_word(h, host_memory(1, PF0_VF_BAR1 + 64'h2_0010, 2));
        latency_word(h, host_memory(1, PF2_BAR1 + 64'h0000_7FFF_0000_0040, 1));
        latency_word(h, host_routed(TYPE_CONFIG0, 3'b000, 16'h0211));
        latency_word(h, host_routed(TYPE_MESSAGE_ID, 3'b001, 16'h0300));
        latency_word(h, host_routed(5'b00010, 3'b000, 16'h0100));
        qm.directed.push_back(qm_memory(h, 'h01, 0, window_address('h01, h), 4));
        wait_quiet(600);
        wait_core(24);
      end
      $display("FIGURE lookup_latency_cycles %0d", sb.max_latency);
      $display("NOTE latency measured on %0d headers", sb.latency_samples);
      if (sb.latency_samples < 7 * HOSTS)
        bench_log::fail($sformatf("only %0d headers measured", sb.latency_samples));
      if (sb.max_latency > 10)
        bench_log::fail($sformatf("lookup latency %0d cycles, above 10", sb.max_latency));
      finish_checks();
    endtask

    // Host 3 holds host_tx_ready low for long while the other seven run at full rate

    task test_host_stall();
      configure_standard();
      standard_qm_functions();
      wait_credits();
      traffic(1, 100, 100);
      wait_core(300);
      // the stall stays below the timeout, so that no read dies on its way to the host
      hosts[3].tx_mode = 2;
      wait_core(100);
      measure(650);
      hosts[3].tx_mode = 0;
      $display("NOTE while host 3 stalled: %0d QM words in %0d cycles", qm_in_words, measure_cycles);
      if (qm_in_words < measure_cycles)
        bench_log::fail($sformatf("qm_in carried %0d words in %0d cycles while host 3 stalled", qm_in_words, measure_cycles));
      wait_core(600);
      finish_checks();
      print_statistics();
    endtask

    // Random ready stalls on every host and the QM, bad completions, addresses at the limits

    task test_random_stall();
      configure_standard();
      standard_qm_functions();
      wait_credits();
      for (int h = 0; h < HOSTS; h++) begin
        hosts[h].tx_mode = 1;
        hosts[h].bad_completion_percent = 3;
        hosts[h].unmatched_percent = 10;
      end
      qm.out_mode = 1;
      qm.outside_percent = 15;
      qm.read_weight = 20;
      ring.rsp_ready_percent = 60;
      traffic(1, 85, 85);
      wait_core(2500);
      ring_check(reg_address(-1, UNIT_TABLE_D, 8 * 'h41 + 4));
      ring_check(reg_address(2, UNIT_TABLE_U, 8 * 'h41));
      ring_check(reg_address(6, UNIT_TABLE_D, 8 * 'h01));
      ring_sync();
      wait_core(2000);
      finish_checks();
      print_statistics();
    endtask

    // FLR of a VF with reads out, tag reuse after the quarantine, FLR racing completions, refused FLR

    task test_flr_vf();
      configure_standard();
      standard_qm_functions();
      wait_credits();
      for (int h = 0; h < HOSTS; h++)
        hosts[h].most_parts = 1;
      qm.port_mask = 8'b1001_1011;
      for (int h = 0; h < HOSTS; h++)
        hosts[h].enabled = h != 2 && h != 5 && h != 6;
      qm.enabled = 1;
      qm.in_percent = 60;

      bench_log::note("VF 0,1 on port 2: four reads out, more on PF 0 fill the tracker");
      hosts[2].hold_completions = 1;
      qm_reads(2, 'h01, 4);
      qm_reads(2, 'h00, tracker_entries - 4);
      wait_until_reads(2, tracker_entries);
      ring_write(reg_address(2, UNIT_FLR, 'h00), 32'h01);
      ring_sync();
      wait_flr_done(2, 1);
      qm.directed.push_back(qm_memory(2, 'h01, 0, window_address('h01, 40), 2));
      qm.directed.push_back(qm_memory(2, 'h01, 1, window_address('h01, 41), 2));
      qm.directed.push_back(qm_msix(2, 'h01, 1));
      qm.directed.push_back(qm_memory(2, 'h01, 0, window_address('h01, 42), 2));
      ring_check(reg_address(2, UNIT_FLR, 'h00));
      ring_check(reg_address(2, UNIT_FLR, 'h40));
      ring_sync();
      wait_directed();

      bench_log::note("the four discarded entries leave quarantine and are the only free ones");
      wait_core(4 * 64 + 80);
      qm_reads(2, 'h00, 4);
      wait_until_reads(2, tracker_entries + 4);
      hosts[2].hold_completions = 0;
      wait_core(300);

      bench_log::note("VF 1,1 on port 5: completions arrive while the FLR ends their reads");
      hosts[5].hold_completions = 1;
      qm_reads(5, 'h41, tracker_entries);
      wait_until_reads(5, tracker_entries);
      begin
        ring_request r = ring_post(1, reg_address(5, UNIT_FLR, 'h00), 32'h41);
        while (!r.accepted)
          wait_core(1);
        hosts[5].hold_completions = 0;
        hosts[5].rx_percent = 50;
        ring_wait(r);
      end
      wait_flr_done(5, 1);
      hosts[5].rx_percent = 100;
      wait_core(200);

      bench_log::note("VF 1,2 on port 6: a second FLR write while the engine is stuck behind qm_out");
      hosts[6].hold_completions = 1;
      qm_reads(6, 'h42, tracker_entries);
      wait_until_reads(6, tracker_entries);
      qm.out_mode = 2;
      ring_write(reg_address(6, UNIT_FLR, 'h00), 32'h42);
      ring_write(reg_address(6, UNIT_FLR, 'h00), 32'h40);
      ring_check(reg_address(6, UNIT_FLR, 'h00));
      ring_sync();
      qm.out_mode = 0;
      wait_flr_done(6, 1);
      ring_check(reg_address(6, UNIT_FLR, 'h00));
      ring_check(reg_address(6, UNIT_FLR, 'h48));
      ring_sync();
      hosts[6].hold_completions = 0;
      finish_checks();
      print_statistics();
    endtask

    // PF FLR with every entry out under full host traffic, fence held until the ring clears it

    task test_flr_pf();
      configure_standard();
      standard_qm_functions();
      wait_credits();
      traffic(1, 100, 70);
      qm.port_mask = 8'b1111_1101;
      hosts[1].hold_completions = 1;
      for (int i = 0; i < tracker_entries; i++)
        qm_reads(1, 'h40 + i % 3, 1);
      wait_until_reads(1, tracker_entries);
      ring_write(reg_address(1, UNIT_FLR, 'h00), 32'h40);
      ring_sync();
      wait_flr_done(1, 1);
      ring_check(reg_address(1, UNIT_CLASSIFIER, 'h40));
      ring_check(reg_address(1, UNIT_FLR, 'h48));
      ring_check(reg_address(1, UNIT_FLR, 'h4C));
      ring_check(reg_address(1, UNIT_FLR, 'h40));
      ring_sync();

      bench_log::note("fenced: the QM's requests to the PF and its VFs are refused, before and long after FLR_DONE");
      for (int i = 0; i < 4; i++) begin
        qm.directed.push_back(qm_memory(1, 'h40 + i % 3, i % 2, window_address('h40, 100 + i), 2));
        qm.directed.push_back(qm_msix(1, 'h41, 0));
      end
      wait_directed();
      hosts[1].hold_completions = 0;
      wait_core(1000);
      for (int i = 0; i < 4; i++)
        qm.directed.push_back(qm_memory(1, 'h40 + i % 3, i % 2, window_address('h40, 200 + i), 2));
      wait_directed();
      ring_check(reg_address(1, UNIT_FLR, 'h48));
      ring_sync();

      bench_log::note("firmware rewrites the entries, clears the fence, enables the VFs again");
      for (int f = 'h40; f <= 'h43; f++) begin
        table_write(1, UNIT_TABLE_D, f, standard_d(f));
        table_write(1, UNIT_TABLE_U, f, standard_u(f));
      end
      ring_write(reg_address(1, UNIT_FLR, 'h04), 32'h40);
      ring_write(reg_address(1, UNIT_CLASSIFIER, 'h40), pf_ctrl(1, 1, 3, 0));
      ring_sync();
      ring_check(reg_address(1, UNIT_FLR, 'h48));
      ring_check(reg_address(1, UNIT_FLR, 'h4C));
      ring_sync();
      for (int i = 0; i < 4; i++) begin
        qm.directed.push_back(qm_memory(1, 'h40 + i % 3, i % 2, window_address('h40, 300 + i), 2));
        qm.directed.push_back(qm_msix(1, 'h41, 0));
      end
      qm.port_mask = 8'hFF;
      wait_core(600);

      // Host headers to the VFs meet each PF FLR write, so some leave FENCED with the VF still decoded
      bench_log::note("every port: a VF FLR, then each PF in turn under host traffic, the fences read back and cleared");
      drain(20000);
      for (int h = 0; h < HOSTS; h++)
        hosts[h].enabled = 1;
      flr_every_port(8'h41);
      fence_check_all(5);
      for (int pf = 0; pf < 4; pf++)
        flr_every_port(8'(pf << 6));
      traffic(0, 100, 100);
      wait_quiet(2000);
      ring_check(reg_address(0, UNIT_CLASSIFIER, 'h00));
      ring_check(reg_address(0, UNIT_CLASSIFIER, 'h40));
      ring_check(reg_address(3, UNIT_CLASSIFIER, 'h00));
      ring_check(reg_address(0, UNIT_FLR, 'h04));
      ring_check(reg_address(2, UNIT_FLR, 'h04));
      ring_write(reg_address(-1, UNIT_FLR, 'h04), 32'h01);
      ring_write(reg_address(-1, UNIT_FLR, 'h04), 32'h6A);
      ring_write(reg_address(-1, UNIT_FLR, 'h04), 32'h85);
      ring_write(reg_address(-1, UNIT_FLR, 'h04), 32'hC7);
      fence_check_all(0);
      fence_check_all(2);
      for (int pf = 0; pf < 4; pf++)
        ring_write(reg_address(-1, UNIT_FLR, 'h04), 32'(pf << 6));
      fence_check_all(0);
      ring_write(reg_address(-1, UNIT_CLASSIFIER, 'h00), pf_ctrl(1, 1, 6, 1));
      ring_write(reg_address(-1, UNIT_CLASSIFIER, 'h40), pf_ctrl(1, 1, 3, 0));
      ring_sync();
      wait_core(300);
      pf_flr_meets_vf_headers();
      finish_checks();
      print_statistics();
    endtask

    // A PF FLR sets the fences a cycle before VF Enable clears. Headers to PF 0's VFs stream across
    // the FLR write, which moves by one core cycle a round, so that some meet that cycle.
    task pf_flr_meets_vf_headers();
      int port = 2;
      int done_before = sb.flr[port].done_count;
      int fenced_before = sb.fenced_vf_seen[port];
      bench_log::note("port 2: headers to PF 0's VFs stream across a PF 0 FLR write");
      for (int round = 0; round < 6; round++) begin
        wait_ring(1);
        void'(ring_post(1, reg_address(port, UNIT_FLR, 'h00), 32'h00));
        wait_core(round);
        for (int i = 0; i < 24; i++)
          hosts[port].directed.push_back(host_memory(i % 2, PF0_VF_BAR0 + 64'(i % 6) * 64'h1000 + 64'(16 * i), 2));
        wait_flr_done(port, done_before + round + 1);
        ring_write(reg_address(port, UNIT_FLR, 'h04), 32'h00);
        ring_write(reg_address(port, UNIT_CLASSIFIER, 'h00), pf_ctrl(1, 1, 6, 1));
        ring_sync();
        wait_quiet(2000);
      end
      bench_log::note($sformatf("%0d VF headers left FENCED", sb.fenced_vf_seen[port] - fenced_before));
      if (sb.fenced_vf_seen[port] == fenced_before)
        bench_log::fail("port 2: no VF header met the PF FLR write in the cycle before VF Enable cleared");
    endtask

    // With no other timeout waiting, the header follows the ending tick within 25 cycles, and that
    // tick comes at most TIMEOUT x TICK cycles after the read moved on qm_in
    function void check_timed_out(int window);
      for (int p = 0; p < PORTS; p++) begin
        read_record list[$];
        sb.open_reads(p, list);
        foreach (list[i])
          if (cycle > list[i].alloc_low + window && !list[i].late_reported) begin
            bench_log::fail($sformatf("port %0d QM tag %02h (entry %0d) not timed out %0d cycles after it moved on qm_in",
                                      p, list[i].qm_tag, list[i].entry, window));
            list[i].late_reported = 1;
          end
      end
    endfunction

    // Timeouts, late completions, tag reuse and completions racing the timeout

    task test_timeout();
      configure_standard();
      standard_qm_functions();
      wait_credits();
      hosts_directed_only();
      ring_write(reg_address(-1, UNIT_TRACKER, 'h00), 32'd16);
      ring_write(reg_address(-1, UNIT_TRACKER, 'h04), 32'd3);
      ring_write(reg_address(-1, UNIT_TRACKER, 'h08), 32'd3);
      ring_sync();

      bench_log::note("port 0: reads time out, late completions in and after the quarantine");
      hosts[0].hold_completions = 1;
      qm_reads(0, 'h00, 4);
      wait_until_reads(0, 4);
      wait_core(70);
      hosts[0].release_budget = 2;
      wait_core(120);
      hosts[0].release_budget = 2;
      wait_core(40);

      bench_log::note("port 1: after the quarantine every entry is taken again by the same function");
      hosts[1].hold_completions = 1;
      qm_reads(1, 'h00, 4);
      wait_until_reads(1, 4);
      wait_core(150);
      set_tracker(1, 16, 15, 3);
      qm_reads(1, 'h00, tracker_entries);
      wait_until_reads(1, 4 + tracker_entries);
      hosts[1].hold_completions = 0;
      wait_core(200);

      bench_log::note("port 2: completions timed to land around the timeout tick");
      hosts[2].completion_delay_low = 20;
      hosts[2].completion_delay_high = 60;
      qm_reads(2, 'h00, 24);
      wait_quiet(2000);
      qm_reads(2, 'h00, 24);
      wait_quiet(2000);

      bench_log::note("port 3: tags beyond the entries and foreign requester IDs");
      for (int i = 0; i < 4; i++)
        hosts[3].directed.push_back(host_completion(16'h0100, tracker_entries + 37 * i, 1, 4));
      hosts[3].directed.push_back(host_completion(16'h0100, 255, 1, 4));
      hosts[3].directed.push_back(host_completion(16'hFFFF, 3, 1, 4));
      wait_core(200);

      // The odd entries are freed by their completions and taken again 1000 cycles later, so
      // neighbouring entries differ in age by two or three ticks. The window allows 25 cycles for
      // each of the other twelve timeouts that may wait ahead of a header.
      bench_log::note("port 0: every entry timed out, odd entries younger than their even neighbours");
      wait_quiet(2000);
      set_tracker(0, 400, 3, 1);
      hosts[0].answer_reads = 0;
      case_base = hosts[0].reads_seen;
      qm_reads(0, 'h00, tracker_entries);
      wait_until_reads(0, case_base + tracker_entries);
      for (int k = 1; k < tracker_entries; k += 2)
        hosts[0].directed.push_back(host_completion(16'h0100, k, 1, 4));
      wait_core(1000);
      qm_reads(0, 'h00, tracker_entries / 2);
      for (int step = 0; step < 40; step++) begin
        wait_core(50);
        check_timed_out(3 * 400 + 13 * 25);
      end
      hosts[0].answer_reads = 1;
      wait_core(400);

      bench_log::note("port 0: a completion held in the partition by qm_out while its read times out");
      set_tracker(0, 300, 2, 1);
      hosts[0].answer_reads = 0;
      case_base = hosts[0].reads_seen;
      qm_reads(0, 'h00, 1);
      wait_until_reads(0, case_base + 1);
      qm.out_mode = 2;
      hosts[0].directed.push_back(host_completion(hosts[0].last_read[63:48], int'(hosts[0].last_read[47:40]), 8, 64));
      hosts[0].directed.push_back(host_memory(1, PF0_BAR0 + 64'h40, 2));
      wait_core(700);
      qm.out_mode = 0;
      wait_quiet(1000);
      hosts[0].answer_reads = 1;
      wait_core(400);

      bench_log::note("every port: one unanswered read against ticks of 600 cycles, with bit 14 set in its routing ID");
      wait_quiet(2000);
      table_write(-1, UNIT_TABLE_U, 'h03, u_entry(1, 1, 0, 0, 16'hC184, 20, 2));
      set_tracker(-1, 600, 2, 2);
      for (int h = 0; h < HOSTS; h++) begin
        hosts[h].answer_reads = 0;
        qm_reads(h, 'h03, 1);
      end
      wait_directed();
      wait_core(2 * 600 + 100);
      check_timed_out(2 * 600 + 60);
      table_write(-1, UNIT_TABLE_U, 'h03, standard_u('h03));
      set_tracker(-1, 16, 3, 3);
      for (int h = 0; h < HOSTS; h++)
        hosts[h].answer_reads = 1;
      finish_checks();
      print_statistics();
    endtask

    // Each reset alone in mid-traffic and during a ring access, then an access in the first cycle after

    task test_resets();
      ring_request interrupted;
      ring_request first;
      configure_standard();
      standard_qm_functions();
      wait_credits();
      spare_bars_write(-1);
      ring_sync();
      traffic(1, 100, 100);
      wait_core(400);

      bench_log::note("core reset while a ring read is out");
      interrupted = ring_post(0, reg_address(3, UNIT_TABLE_D, 8 * 'h02), 0);
      while (!interrupted.accepted)
        wait_core(1);
      wait_core(2);
      core_reset(40);
      first = ring_post(0, reg_address(4, UNIT_TRACKER, 'h00), 0);
      ring_wait(interrupted);
      ring_wait(first);
      ring_check(reg_address(0, UNIT_CLASSIFIER, 'h00));
      ring_check(reg_address(0, UNIT_TRACKER, 'h04));
      ring_check(reg_address(0, UNIT_TRACKER, 'h08));
      ring_check(reg_address(7, UNIT_FLR, 'h40));
      ring_check(reg_address(5, UNIT_TABLE_U, 8 * 'h40 + 4));
      classifier_check_all(0);

      bench_log::note("the tables survived, the classifier and tracker registers need writing again");
      tracker_after_reset();
      configure_classifier(-1);
      ring_sync();
      wait_core(500);

      bench_log::note("ring reset while a write is out, with data traffic going on");
      interrupted = ring_post(1, reg_address(-1, UNIT_REMAP, 4 * 300), 32'h1234_5678);
      while (!interrupted.accepted)
        wait_ring(1);
      ring_reset(4);
      first = ring_post(0, reg_address(5, UNIT_TRACKER, 'h00), 0);
      ring_wait(first);
      ring_check(reg_address(2, UNIT_CLASSIFIER, 'h44));
      ring_sync();
      wait_core(400);
      finish_checks();
      print_statistics();
    endtask

    // With qm_out held low the QM runs out of FIFO credits before an own queue can fill. Here every
    // host keeps qm_out busy instead, so that each port gets an eighth of it while the credits of
    // ports 0, 5 and 6 come back on the other ports' words, and their own queues stay full.
    task rejected_stream();
      bench_log::note("ports 0, 5 and 6: rejected writes and reads at full rate while every host streams");
      for (int h = 0; h < HOSTS; h++) begin
        hosts[h].enabled = 1;
        hosts[h].rx_percent = 100;
      end
      for (int i = 0; i < 48; i++)
        foreach (STREAM_PORTS[k])
          qm.directed.push_back(qm_memory(STREAM_PORTS[k], 'h04, i % 4 != 3,
                                          64'h0000_0000_2000_0000 + 64'(64 * i), 2));
      wait_directed();
      for (int h = 0; h < HOSTS; h++)
        hosts[h].enabled = 0;
      wait_quiet(4000);
    endtask

    // Register map, limits of the window, the vector count and 2^44, discard-flagged words

    task test_registers();
      configure_standard();
      standard_qm_functions();
      wait_credits();
      hosts_directed_only();

      bench_log::note("read back what was written");
      for (int pf = 0; pf < 4; pf++) begin
        ring_check(reg_address(4, UNIT_CLASSIFIER, 'h40 * pf));
        ring_check(reg_address(4, UNIT_CLASSIFIER, 'h40 * pf + 'h04));
      end
      for (int offset = 'h08; offset <= 'h34; offset += 4)
        ring_check(reg_address(4, UNIT_CLASSIFIER, 'h40 + offset));
      ring_check(reg_address(4, UNIT_CLASSIFIER, 'h80 + 'h18));
      ring_check(reg_address(4, UNIT_CLASSIFIER, 'h80 + 'h1C));
      ring_check(reg_address(4, UNIT_TABLE_D, 8 * 'h02));
      ring_check(reg_address(4, UNIT_TABLE_U, 8 * 'h02));
      ring_check(reg_address(4, UNIT_TABLE_U, 8 * 'h02 + 4));
      ring_check(reg_address(4, UNIT_WINDOW, 8 * 'h02));
      ring_check(reg_address(4, UNIT_WINDOW, 8 * 'h02 + 4));
      ring_check(reg_address(4, UNIT_REMAP, 4 * 510));
      ring_check(reg_address(4, UNIT_TRACKER, 'h00));
      ring_check(reg_address(4, UNIT_TRACKER, 'h04));
      ring_check(reg_address(4, UNIT_TRACKER, 'h08));
      ring_check(reg_address(4, UNIT_TRACKER, 'h10));
      ring_check(24'h80_0000);

      bench_log::note("every classifier register of port 0, the spare BARs written last");
      spare_bars_write(-1);
      classifier_check_all(0);

      bench_log::note("port 1: a VF of PF 2 whose VF BAR1 base sets address bit 50");
      table_write(1, UNIT_TABLE_D, 'h81, d_entry(1, 1, 16'h1081));
      ring_write(reg_address(1, UNIT_CLASSIFIER, 'h80), pf_ctrl(1, 1, 2, 0));
      ring_sync();
      hosts[1].directed.push_back(host_memory(1, 64'h0004_0000_0010_0020, 2));
      hosts[1].directed.push_back(host_memory(0, 64'h0004_0000_0010_0FFC, 1));
      hosts[1].directed.push_back(host_memory(0, 64'h0004_0001_0010_0020, 1));
      hosts[1].directed.push_back(host_memory(0, 64'h0000_0000_0010_0020, 1));
      wait_quiet(400);
      ring_write(reg_address(1, UNIT_CLASSIFIER, 'h80), pf_ctrl(1, 0, 0, 0));

      bench_log::note("low halves of three tables staged together, every bit read back");
      for (int port = 0; port < HOSTS; port += 3) begin
        ring_write(reg_address(port, UNIT_WINDOW, 8 * 'h10), 32'h1234_5670 | 32'(port));
        ring_write(reg_address(port, UNIT_TABLE_D, 8 * 'h10), 32'hC3A5_0F00 | 32'(port));
        ring_write(reg_address(port, UNIT_TABLE_U, 8 * 'h10), 32'hF0F0_7FF0 | 32'(port));
        ring_write(reg_address(port, UNIT_WINDOW, 8 * 'h10 + 4), 32'h89AB_CDE0 | 32'(port));
        ring_write(reg_address(port, UNIT_TABLE_D, 8 * 'h10 + 4), 32'h5A5A_0000 | 32'(port));
        ring_write(reg_address(port, UNIT_TABLE_U, 8 * 'h10 + 4), 32'h0F0F_A5A0 | 32'(port));
        for (int half = 0; half < 8; half += 4) begin
          ring_check(reg_address(port, UNIT_TABLE_D, 8 * 'h10 + half));
          ring_check(reg_address(port, UNIT_TABLE_U, 8 * 'h10 + half));
          ring_check(reg_address(port, UNIT_WINDOW, 8 * 'h10 + half));
        end
      end

      bench_log::note("FLR unit of port 0");
      ring_check(reg_address(0, UNIT_FLR, 'h00));
      ring_check(reg_address(0, UNIT_FLR, 'h04));
      ring_check(reg_address(0, UNIT_FLR, 'h08));
      ring_check(reg_address(0, UNIT_FLR, 'h44));
      ring_write(reg_address(0, UNIT_FLR, 'h04), 32'h10);
      ring_sync();

      bench_log::note("addresses and accesses that must fail");
      ring_check(reg_address(4, UNIT_CLASSIFIER, 'h38));
      ring_check(reg_address(4, UNIT_CLASSIFIER, 'h100));
      ring_check(reg_address(4, 7, 'h00));
      ring_check(reg_address(4, UNIT_FLR, 'h08));
      ring_check(reg_address(4, UNIT_FLR, 'h60));
      ring_check(reg_address(4, UNIT_TRACKER, 'h14));
      ring_check(reg_address(4, UNIT_TABLE_D, 'h800));
      ring_check(reg_address(4, UNIT_REMAP, 'h800));
      ring_check(reg_address(-1, UNIT_TRACKER, 'h00));
      ring_check(24'h80_0004);
      ring_write(24'h80_0000, 32'h1);
      ring_write(reg_address(4, UNIT_FLR, 'h40), 32'hFFFF_FFFF);
      ring_write(reg_address(4, UNIT_TRACKER, 'h10), 32'h1);
      ring_write(reg_address(4, 7, 'h00), 32'h1);
      ring_sync();

      bench_log::note("zero reads as one");
      ring_write(reg_address(4, UNIT_TRACKER, 'h00), 32'h0);
      ring_write(reg_address(4, UNIT_TRACKER, 'h04), 32'h0);
      ring_write(reg_address(4, UNIT_TRACKER, 'h08), 32'h0);
      ring_check(reg_address(4, UNIT_TRACKER, 'h00));
      ring_check(reg_address(4, UNIT_TRACKER, 'h04));
      ring_check(reg_address(4, UNIT_TRACKER, 'h08));
      ring_write(reg_address(4, UNIT_TRACKER, 'h00), 32'd64);
      ring_write(reg_address(4, UNIT_TRACKER, 'h04), 32'd15);
      ring_write(reg_address(4, UNIT_TRACKER, 'h08), 32'd4);
      ring_sync();

      bench_log::note("dropped completions counted, and cleared by a write");
      for (int i = 0; i < 3; i++)
        hosts[4].directed.push_back(host_completion(16'h0100, tracker_entries + i, 1, 4));
      wait_quiet(400);
      wait_core(40);
      ring_check(reg_address(4, UNIT_TRACKER, 'h0C));
      ring_write(reg_address(4, UNIT_TRACKER, 'h0C), 32'h0);
      ring_check(reg_address(4, UNIT_TRACKER, 'h0C));
      ring_sync();

      bench_log::note("window limits and 2^44 on port 4");
      qm.directed.push_back(qm_memory(4, 'h02, 0, 64'h0020_0000, 1));
      qm.directed.push_back(qm_memory(4, 'h02, 0, 64'h001F_FFFC, 1));
      qm.directed.push_back(qm_memory(4, 'h02, 0, 64'h0020_1FFC, 1));
      qm.directed.push_back(qm_memory(4, 'h02, 1, 64'h0020_1FFC, 2));
      qm.directed.push_back(qm_memory(4, 'h02, 1, 64'h001F_FFFC, 2));
      qm.directed.push_back(qm_memory(4, 'h00, 0, 64'h0000_0001_000F_F000, 0));
      qm.directed.push_back(qm_memory(4, 'h00, 1, 64'h0000_0001_000F_F004, 0));
      qm.directed.push_back(qm_memory(4, 'h41, 0, 64'h0000_0FFF_FFFF_FFFC, 1));
      qm.directed.push_back(qm_memory(4, 'h41, 1, 64'h0000_0FFF_FFFF_FFFC, 2));
      qm.directed.push_back(qm_memory(4, 'h41, 0, 64'h0000_1000_0000_0000, 1));
      qm.directed.push_back(qm_memory(4, 'h41, 1, 64'h0000_1100_0000_0000, 4));
      qm.directed.push_back(qm_memory(4, 'h41, 0, 64'hFFFF_FFFF_FFFF_FFFC, 1));
      qm.directed.push_back(qm_memory(4, 'h41, 0, 64'h0000_0FFF_FFFF_F000, 0));
      qm.directed.push_back(qm_memory(4, 'h41, 1, 64'h0000_0FFF_FFFF_F004, 0));
      qm.directed.push_back(qm_memory(4, 'h01, 0, 64'h0000_0FFF_FFFF_FFF8, 2));
      qm.directed.push_back(qm_memory(4, 'h04, 1, 64'h0000_0000_1000_0000, 1));
      qm.directed.push_back(qm_memory(4, 'h07, 1, 64'h0000_0000_1000_0000, 1));
      qm.directed.push_back(qm_memory(4, 'h43, 0, 64'h0000_0000_1000_0000, 1));

      bench_log::note("vector counts, the remap wrap and MSI-X enables");
      qm.directed.push_back(qm_msix(4, 'h00, 3));
      qm.directed.push_back(qm_msix(4, 'h00, 4));
      qm.directed.push_back(qm_msix(4, 'h02, 2));
      qm.directed.push_back(qm_msix(4, 'h02, 3));
      qm.directed.push_back(qm_msix(4, 'h80, 0));
      qm.directed.push_back(qm_msix(4, 'h03, 0));
      qm.directed.push_back(qm_msix(4, 'h04, 1));
      qm.directed.push_back(qm_msix(4, 'h43, 0));
      qm.directed.push_back(qm_msix(4, 'h41, 1023));

      bench_log::note("rejected writes fill the own queues of ports 0, 5 and 6 while qm_out is held");
      wait_directed();
      qm.out_mode = 2;
      for (int i = 0; i < FIFO_SLOTS; i++) begin
        qm.directed.push_back(qm_memory(0, 'h04, 1, 64'h0000_0000_1000_0000 + 64'(64 * i), 1));
        qm.directed.push_back(qm_memory(5, 'h04, 1, 64'h0000_0000_1000_0000 + 64'(64 * i), 1));
        qm.directed.push_back(qm_memory(6, 'h04, 1, 64'h0000_0000_1000_0000 + 64'(64 * i), 1));
      end
      wait_core(200);
      qm.out_mode = 0;
      wait_directed();
      rejected_stream();

      bench_log::note("kinds the block does not handle");
      qm.directed.push_back(qm_other(4, 'h00, 3'd1));
      for (int kind = 4; kind < 8; kind++)
        qm.directed.push_back(qm_other(4, 'h40, 3'(kind)));
      qm.directed.push_back(qm_other(4, 'h40, 3'd0));
      wait_directed();

      bench_log::note("host side: discard-flagged words and classification limits on port 4");
      hosts[4].directed.push_back(host_memory(1, PF3_BAR0 + 64'h10, 4));
      hosts[4].directed.push_back(host_memory(1, PF0_VF_BAR0 + 4 * 64'h1000 + 64'h20, 4));
      hosts[4].directed.push_back(host_memory(1, PF0_VF_BAR0 + 5 * 64'h1000 + 64'h20, 4));
      hosts[4].directed.push_back(host_memory(0, PF0_VF_BAR0 + 6 * 64'h1000, 1));
      hosts[4].directed.push_back(host_memory(0, PF0_VF_BAR0 + 5 * 64'h1000 + 64'hFFC, 1));
      hosts[4].directed.push_back(host_memory(1, PF0_BAR0 + 64'hFFFC, 1));
      hosts[4].directed.push_back(host_memory(1, PF0_BAR0 + 64'h1_0000, 1));
      hosts[4].directed.push_back(host_memory(0, PF2_BAR1 + 64'h0000_7FFF_FFFF_FFFC, 1));
      hosts[4].directed.push_back(host_memory(0, PF2_BAR1 + 64'h0000_8000_0000_0000, 1));
      hosts[4].directed.push_back(host_memory(0, PF1_BAR1 + 64'h0000_0000_FFFF_FFFC, 1));
      hosts[4].directed.push_back(host_memory(0, PF1_VF_BAR1 + 64'h0020_0000, 1));
      hosts[4].directed.push_back(host_memory(0, PF1_VF_BAR1 + 64'h0030_0000, 1));
      hosts[4].directed.push_back(host_routed(TYPE_CONFIG0, 3'b010, 16'h018A));
      hosts[4].directed.push_back(host_routed(TYPE_CONFIG0, 3'b000, 16'h018C));
      hosts[4].directed.push_back(host_routed(TYPE_CONFIG0, 3'b000, 16'h0181));
      hosts[4].directed.push_back(host_routed(TYPE_MESSAGE_ID, 3'b011, 16'h0212));
      hosts[4].directed.push_back(host_routed(TYPE_MESSAGE_ID, 3'b011, 16'h0400));
      hosts[4].directed.push_back(host_routed(5'b00101, 3'b010, 16'h0100));
      wait_core(300);
      finish_checks();
      print_statistics();
    endtask

    // Scenarios of tests/cases, replayed as directed sequences

    // flr_done_order.rst: host words to VF 1,5 stream across the FLR write, with the read's last
    // completion among them. The stream starts one core cycle later in each round.
    task case_flr_done_order();
      int port = 3;
      bench_log::note("case flr_done_order");
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'h40), pf_ctrl(1, 1, 8, 0));
      table_write(port, UNIT_TABLE_D, 'h45, d_entry(1, 1, 16'h1045));
      table_write(port, UNIT_TABLE_U, 'h45, u_entry(1, 1, 1, 0, 16'h0214, 13, 1));
      ring_sync();
      hosts[port].answer_reads = 0;
      for (int round = 0; round < 16; round++) begin
        qm.directed.push_back(qm_memory(port, 'h45, 0, 64'h0000_0123_0000_0000 + 64'(round) * 64'h1000, 4));
        wait_until_reads(port, round + 1);
        wait_ring(1);
        void'(ring_post(1, reg_address(port, UNIT_FLR, 'h00), 32'h45));
        wait_core(round);
        for (int i = 0; i < 24; i++) begin
          if (i == 10)
            hosts[port].directed.push_back(host_completion(hosts[port].last_read[63:48],
                                                           int'(hosts[port].last_read[47:40]), 4, 16));
          hosts[port].directed.push_back(host_memory(i % 2, PF1_VF_BAR0 + 4 * 64'h4000 + 64'(16 * i), 2));
        end
        wait_flr_done(port, round + 1);
        ring_write(reg_address(port, UNIT_FLR, 'h04), 32'h45);
        ring_sync();
        wait_quiet(2000);
      end
      hosts[port].answer_reads = 1;
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'h40), pf_ctrl(1, 1, 3, 0));
      ring_sync();
    endtask

    task set_tracker(int port, int tick, int timeout, int quarantine);
      ring_write(reg_address(port, UNIT_TRACKER, 'h00), 32'(tick));
      ring_write(reg_address(port, UNIT_TRACKER, 'h04), 32'(timeout));
      ring_write(reg_address(port, UNIT_TRACKER, 'h08), 32'(quarantine));
      ring_sync();
    endtask

    function void answer_last_read(int port, int length, int byte_count);
      hosts[port].directed.push_back(host_completion(hosts[port].last_read[63:48],
                                                     int'(hosts[port].last_read[47:40]), length, byte_count));
    endfunction

    // late_split_completion.rst: the first part of a timed-out read must leave the quarantine alone
    task case_late_split_completion();
      int port = 0;
      bench_log::note("case late_split_completion");
      table_write(port, UNIT_TABLE_U, 'h00, u_entry(1, 1, 1, 0, 16'h0100, 0, 4));
      set_tracker(port, 16, 1, 15);
      hosts[port].answer_reads = 0;
      qm.directed.push_back(qm_memory(port, 'h00, 0, 64'h0000_0000_4000_0000, 16, 'h11));
      wait_until_reads(port, 1);
      saved_read = hosts[port].last_read;
      wait_core(60);
      ring_check(reg_address(port, UNIT_TRACKER, 'h10));
      ring_sync();
      hosts[port].directed.push_back(host_completion(saved_read[63:48], int'(saved_read[47:40]), 8, 64));
      wait_core(20);
      ring_check(reg_address(port, UNIT_TRACKER, 'h10));
      ring_sync();
      qm.directed.push_back(qm_memory(port, 'h00, 0, 64'h0000_0000_4000_1000, 16, 'h22));
      wait_until_reads(port, 2);
      hosts[port].directed.push_back(host_completion(saved_read[63:48], int'(saved_read[47:40]), 8, 32));
      wait_core(20);
      ring_check(reg_address(port, UNIT_TRACKER, 'h10));
      ring_sync();
      answer_last_read(port, 16, 64);
      wait_quiet(1000);
      hosts[port].answer_reads = 1;
      set_tracker(port, 64, 15, 4);
    endtask

    // own_header_order.rst: a non-last completion against the timeout of its read, with the
    // other seven ports keeping qm_out busy
    task case_own_header_order();
      int port = 0;
      bench_log::note("case own_header_order");
      set_tracker(port, 64, 1, 15);
      hosts[port].answer_reads = 0;
      for (int h = 1; h < HOSTS; h++) begin
        hosts[h].enabled = 1;
        hosts[h].memory_weight = 100;
      end
      case_base = hosts[port].reads_seen;
      for (int d = 1; d <= 70; d++) begin
        qm.directed.push_back(qm_memory(port, 'h00, 0, 64'h0000_0000_4000_0000 + 64'(d) * 64'h40, 16));
        wait_until_reads(port, case_base + d);
        for (int i = 0; i < 4; i++)
          hosts[port].directed.push_back(host_memory(1, PF0_BAR0 + 64'(64 * i), 2));
        while (cycle + 1 < hosts[port].last_read_edge + d)
          wait_core(1);
        answer_last_read(port, 8, 64);
      end
      for (int h = 1; h < HOSTS; h++) begin
        hosts[h].enabled = 0;
        hosts[h].memory_weight = 60;
      end
      wait_quiet(4000);
      hosts[port].answer_reads = 1;
    endtask

    // rejected_read_credit.rst: twice as many rejected reads as entries, then one that is accepted
    task case_rejected_read_credit();
      int port = 6;
      bench_log::note("case rejected_read_credit");
      table_write(port, UNIT_TABLE_U, 'h00, u_entry(1, 0, 1, 0, 16'h0100, 0, 4));
      ring_sync();
      for (int i = 0; i < 2 * tracker_entries; i++)
        qm.directed.push_back(qm_memory(port, 'h00, 0, 64'h0000_0000_5000_0000 + 64'(i) * 64'h100, 4));
      qm.directed.push_back(qm_memory(port, 'h01, 0, 64'h0000_0000_5100_0000, 4));
      wait_directed();
      wait_until_reads(port, 1);
      wait_quiet(2000);
    endtask

    // tracker_collision.rst: one completion, last or not, d cycles after its read left, against a
    // timeout on the first tick. The 50 rounds are spread over five ports.
    task case_tracker_collision();
      bench_log::note("case tracker_collision");
      for (int port = 1; port <= 5; port++) begin
        set_tracker(port, 16, 1, 4);
        hosts[port].answer_reads = 0;
        collision_base[port] = hosts[port].reads_seen;
      end
      for (int round = 0; round < 10; round++) begin
        for (int port = 1; port <= 5; port++) begin
          int pair = 10 * (port - 1) + round;
          collision_delay[port] = pair / 2;
          collision_last[port] = pair % 2;
          collision_sent[port] = 0;
          qm.directed.push_back(qm_memory(port, 'h00, 0, window_address('h00, pair), collision_last[port] ? 1 : 8));
        end
        for (int step = 0; step < 80; step++) begin
          for (int port = 1; port <= 5; port++)
            if (!collision_sent[port] && hosts[port].reads_seen == collision_base[port] + round + 1
                && cycle + 1 >= hosts[port].last_read_edge + collision_delay[port]) begin
              answer_last_read(port, collision_last[port] ? 1 : 8, collision_last[port] ? 4 : 64);
              collision_sent[port] = 1;
            end
          wait_core(1);
        end
        for (int port = 1; port <= 5; port++)
          if (!collision_sent[port])
            bench_log::fail($sformatf("case tracker_collision: port %0d never saw its read", port));
        wait_core(120);
      end
      wait_quiet(2000);
      for (int port = 1; port <= 5; port++)
        hosts[port].answer_reads = 1;
    endtask

    // Waits edge by edge, so that the edge of the read is known at once
    task wait_read_edge(int port, int count);
      int guard = 0;
      while (hosts[port].reads_seen < count && guard < 2000) begin
        wait_core(1);
        guard++;
      end
      if (hosts[port].reads_seen < count)
        bench_log::fail($sformatf("host %0d saw %0d reads, expected %0d", port, hosts[port].reads_seen, count));
    endtask

    function word_t completion_of(word_t read, int length, int byte_count);
      return host_completion(read[63:48], int'(read[47:40]), length, byte_count);
    endfunction

    // tracker_forwarding.rst: split completions in successive cycles, then a last completion swept
    // across its read's timeout with the tick phase held, at two phases eight cycles apart
    task case_tracker_forwarding();
      int port = 7;
      bench_log::note("case tracker_forwarding");
      hosts[port].answer_reads = 0;
      case_base = hosts[port].reads_seen;
      qm.directed.push_back(qm_memory(port, 'h00, 0, window_address('h00, 60), 32));
      wait_read_edge(port, case_base + 1);
      answer_last_read(port, 16, 128);
      answer_last_read(port, 16, 64);
      qm.directed.push_back(qm_memory(port, 'h00, 0, window_address('h00, 61), 64));
      wait_read_edge(port, case_base + 2);
      for (int part = 4; part >= 1; part--)
        answer_last_read(port, 16, 64 * part);
      wait_quiet(1000);

      // The read leaves at each of the 16 phases of the tick in turn, and its last completion
      // follows two cycles after it, so the completion stands in every stage from R1 to R3 when
      // the timeout takes its slot in one round or another.
      set_tracker(port, 16, 1, 1);
      case_base = hosts[port].reads_seen;
      case_mark = 0;
      for (int phase = 0; phase < 16; phase++) begin
        while (cycle % 16 != phase)
          wait_core(1);
        qm.directed.push_back(qm_memory(port, 'h00, 0, window_address('h00, 80 + phase), 1));
        wait_read_edge(port, case_base + phase + 1);
        while (cycle + 1 < hosts[port].last_read_edge + 2)
          wait_core(1);
        case_count[0] = sb.races_delivered;
        answer_last_read(port, 1, 4);
        wait_core(40);
        if (sb.races_delivered > case_count[0])
          case_mark |= 1 << phase;
      end
      bench_log::note($sformatf("case tracker_forwarding: completion ahead of the timeout at phases %016b (bit = phase)",
                                16'(case_mark)));
      if (case_mark == 0 || case_mark == 16'hFFFF)
        bench_log::fail("case tracker_forwarding: the phases never crossed the timeout");
      wait_quiet(1000);
      hosts[port].answer_reads = 1;
      set_tracker(port, 64, 15, 4);
    endtask

    // late_completions_four.rst: a timed-out read of 256 bytes answered late in four parts, then
    // one answered in three whose quarantine ends on its QUARANTINE-th tick
    task case_late_completions_four();
      int port = 0;
      bench_log::note("case late_completions_four");
      table_write(port, UNIT_TABLE_U, 'h00, u_entry(1, 1, 1, 0, 16'h0100, 0, 4));
      set_tracker(port, 16, 1, 15);
      hosts[port].answer_reads = 0;
      case_base = hosts[port].reads_seen;
      qm.directed.push_back(qm_memory(port, 'h00, 0, 64'h0000_0000_4000_2000, 64, 'h41));
      wait_until_reads(port, case_base + 1);
      saved_read = hosts[port].last_read;
      wait_core(60);
      hosts[port].directed.push_back(completion_of(saved_read, 16, 256));
      wait_core(20);
      qm.directed.push_back(qm_memory(port, 'h00, 0, 64'h0000_0000_4000_3000, 16, 'h42));
      wait_until_reads(port, case_base + 2);
      second_read = hosts[port].last_read;
      hosts[port].directed.push_back(completion_of(saved_read, 16, 192));
      hosts[port].directed.push_back(completion_of(saved_read, 16, 128));
      wait_core(20);
      ring_check(reg_address(port, UNIT_TRACKER, 'h10));
      ring_sync();
      qm.directed.push_back(qm_memory(port, 'h00, 0, 64'h0000_0000_4000_4000, 16, 'h43));
      wait_until_reads(port, case_base + 3);
      if (second_read[47:40] == saved_read[47:40] || hosts[port].last_read[47:40] == saved_read[47:40])
        bench_log::fail($sformatf("case late_completions_four: a new read took tag %0d in its quarantine", saved_read[47:40]));
      hosts[port].directed.push_back(completion_of(saved_read, 16, 64));
      wait_core(20);
      ring_check(reg_address(port, UNIT_TRACKER, 'h10));
      ring_sync();
      answer_last_read(port, 16, 64);
      hosts[port].directed.push_back(completion_of(second_read, 16, 64));
      wait_quiet(1000);

      bench_log::note("case late_completions_four: three parts only, the quarantine ends on its tick");
      qm.directed.push_back(qm_memory(port, 'h00, 0, 64'h0000_0000_4000_5000, 64, 'h44));
      wait_until_reads(port, case_base + 4);
      saved_read = hosts[port].last_read;
      wait_core(60);
      for (int part = 4; part >= 2; part--)
        hosts[port].directed.push_back(completion_of(saved_read, 16, 64 * part));
      wait_quiet(400);
      case_mark = qm.tag_returned[port];
      while (qm.tag_returned[port] == case_mark && cycle < sb.own_header_edge[port] + 15 * 16 + 100)
        wait_core(1);
      bench_log::note($sformatf("case late_completions_four: TIMEOUT header at edge %0d, tag credit at edge %0d",
                                sb.own_header_edge[port], cycle));
      if (qm.tag_returned[port] == case_mark || cycle < sb.own_header_edge[port] + 14 * 16 - 25
          || cycle > sb.own_header_edge[port] + 15 * 16 + 20)
        bench_log::fail("case late_completions_four: the tag credit did not come back on the QUARANTINE-th tick");
      qm.directed.push_back(qm_memory(port, 'h00, 0, 64'h0000_0000_4000_6000, 16, 'h45));
      wait_until_reads(port, case_base + 5);
      answer_last_read(port, 16, 64);
      wait_quiet(1000);
      hosts[port].answer_reads = 1;
      set_tracker(port, 64, 15, 4);
    endtask

    // dropped_payload.rst: dropped completions with payload stay in the stream with the discard flag
    task case_dropped_payload();
      int port = 4;
      word_t bare;
      bench_log::note("case dropped_payload");
      case_count[0] = sb.discards_seen;
      case_count[1] = sb.drops_seen;
      table_write(port, UNIT_TABLE_U, 'h00, u_entry(1, 1, 1, 0, 16'h0100, 0, 4));
      set_tracker(port, 16, 1, 15);
      hosts[port].answer_reads = 0;
      case_base = hosts[port].reads_seen;
      qm.directed.push_back(qm_memory(port, 'h00, 0, 64'h0000_0000_4100_0000, 16));
      wait_until_reads(port, case_base + 1);
      saved_read = hosts[port].last_read;
      wait_core(60);
      set_tracker(port, 16, 15, 15);
      qm.directed.push_back(qm_memory(port, 'h00, 0, 64'h0000_0000_4100_1000, 16));
      wait_until_reads(port, case_base + 2);
      hosts[port].directed.push_back(completion_of(saved_read, 16, 64));
      answer_last_read(port, 16, 64);
      wait_core(40);

      hosts[port].directed.push_back(host_completion(16'h0100, tracker_entries + 6, 16, 64));
      bare = host_completion(16'h0100, tracker_entries + 7, 0, 0);
      bare[31:29] = 3'b000;
      bare[47:45] = 3'b001;
      hosts[port].directed.push_back(bare);
      qm.directed.push_back(qm_memory(port, 'h00, 0, 64'h0000_0000_4100_2000, 16));
      wait_until_reads(port, case_base + 3);
      hosts[port].directed.push_back(host_completion(16'hFFFF, int'(hosts[port].last_read[47:40]), 16, 64));
      answer_last_read(port, 16, 64);
      wait_quiet(1000);
      ring_check(reg_address(port, UNIT_TRACKER, 'h0C));
      ring_sync();
      bench_log::note($sformatf("case dropped_payload: %0d dropped, %0d of them at the QM with the discard flag",
                                sb.drops_seen - case_count[1], sb.discards_seen - case_count[0]));
      if (sb.discards_seen - case_count[0] != 3 || sb.drops_seen - case_count[1] != 4)
        bench_log::fail("case dropped_payload: expected 4 drops, 3 of them with payload");
      hosts[port].answer_reads = 1;
      set_tracker(port, 64, 15, 4);
    endtask

    function bit fifo_held(int port);
      return qm.fifo_credits[port] == 0 && qm.directed.size() > 0 && qm.pending(port, 0) == 0;
    endfunction

    // core_reset_credits.rst: a core reset alone with port 0's input FIFO full and ten reads open
    task case_core_reset_credits();
      int port = 0;
      int guard = 0;
      bench_log::note("case core_reset_credits");
      hosts[port].answer_reads = 0;
      case_base = hosts[port].reads_seen;
      for (int i = 0; i < 10; i++)
        qm.directed.push_back(qm_memory(port, 'h00, 0, 64'h0000_0000_4200_0000 + 64'(i) * 64'h1000, 4));
      wait_until_reads(port, case_base + 10);
      hosts[port].tx_mode = 2;
      for (int i = 0; i < 24; i++)
        qm.directed.push_back(qm_memory(port, 'h00, 1, 64'h0000_0000_4300_0000 + 64'(i) * 64'h40, 2));
      case_mark = 0;
      while (case_mark < 16 && guard < 400) begin
        wait_core(1);
        case_mark = fifo_held(port) ? case_mark + 1 : 0;
        guard++;
      end
      if (!fifo_held(port))
        bench_log::fail("case core_reset_credits: port 0's input FIFO never filled");
      bench_log::note($sformatf("case core_reset_credits: FIFO full with %0d writes waiting at the QM, %0d reads open",
                                qm.directed.size(), qm.reads_out[port]));
      core_reset(12);
      hosts[port].tx_mode = 0;
      hosts[port].answer_reads = 1;

      // one FIFO credit a word, over eight ports
      wait_core(8 * FIFO_SLOTS + 40);
      for (int p = 0; p < PORTS; p++)
        if (qm.fifo_returned[p] != FIFO_SLOTS || qm.tag_returned[p] != 0)
          bench_log::fail($sformatf("case core_reset_credits: port %0d returned %0d FIFO and %0d tag credits soon after the reset",
                                    p, qm.fifo_returned[p], qm.tag_returned[p]));

      // The reset values would end the quarantine 4 x 64 cycles after the release
      wait_core(4 * 64 + RESET_SLACK + 100 - (8 * FIFO_SLOTS + 40));
      for (int p = 0; p < PORTS; p++)
        if (qm.tag_returned[p] != 0)
          bench_log::fail($sformatf("case core_reset_credits: port %0d returned %0d tag credits before TICK and QUARANTINE were written",
                                    p, qm.tag_returned[p]));
      tracker_after_reset();
      ring_sync();
      guard = 0;
      while (qm.tag_returned[port] == 0 && guard < 4 * 64 + 400) begin
        wait_core(1);
        guard++;
      end
      qm.directed.push_back(qm_memory(port, 'h00, 0, 64'h0000_0000_4400_0000, 4));
      bench_log::note($sformatf("case core_reset_credits: released at edge %0d, QUARANTINE written between edges %0d and %0d, first tag credit at edge %0d",
                                reset_release_edge, sb.enable_low[port], sb.enable_high[port], qm.first_tag_credit[port]));
      if (qm.first_tag_credit[port] < sb.enable_low[port] + 3 * 64 - 8
          || qm.first_tag_credit[port] > sb.enable_high[port] + 4 * 64 + RESET_SLACK)
        bench_log::fail("case core_reset_credits: first tag credit outside the fourth tick after the TICK and QUARANTINE writes");
      wait_until_reads(port, case_base + 11);
      wait_credits();
      for (int p = 0; p < PORTS; p++)
        if (qm.fifo_returned[p] != FIFO_SLOTS + int'(p == port) || qm.tag_returned[p] != tracker_entries + int'(p == port))
          bench_log::fail($sformatf("case core_reset_credits: port %0d returned %0d FIFO and %0d tag credits after the reset",
                                    p, qm.fifo_returned[p], qm.tag_returned[p]));
      wait_quiet(1000);
    endtask

    // disabled_pf_vfs.rst: with PF enable clear, a PF's VFs decode neither by BAR nor by routing ID
    task case_disabled_pf_vfs();
      int port = 1;
      word_t words[3];
      int functions[3] = '{'h41, 'h42, 'h41};
      bit [15:0] queue_sets[3] = '{16'h0777, 16'h0778, 16'h0777};
      bench_log::note("case disabled_pf_vfs");
      // long enough for the ring side to see the reset before the writes below are offered
      core_reset(40);
      tracker_after_reset();
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'h44), 32'h0010_0200);
      bar_write(port, 1, 0, PF1_BAR0, 13);
      bar_write(port, 1, 1, PF1_BAR1, 32);
      bar_write(port, 1, 2, 64'h0000_0000_4000_0000, 14);
      bar_write(port, 1, 3, PF1_VF_BAR1, 20);
      ring_write(reg_address(port, UNIT_CLASSIFIER, 'h40), 32'h0000_0202);
      table_write(port, UNIT_TABLE_D, 'h41, d_entry(1, 1, 16'h0777));
      table_write(port, UNIT_TABLE_D, 'h42, d_entry(1, 1, 16'h0778));
      ring_sync();

      for (int enabled = 0; enabled < 2; enabled++) begin
        words[0] = host_memory(0, 64'h0000_0000_4000_0000, 1);
        words[1] = host_memory(1, 64'h0000_0000_4000_4010, 2, 1);
        words[2] = host_routed(TYPE_CONFIG0, 3'b000, 16'h0210);
        foreach (words[i]) begin
          word_t seen;
          hosts[port].directed.push_back(words[i]);
          wait_quiet(400);
          seen = sb.last_down[port];
          if (enabled == 0 && (status_of(seen) != STATUS_UNMATCHED || function_of(seen) != 8'h00
                               || seen[127:0] != words[i][127:0]))
            bench_log::fail($sformatf("case disabled_pf_vfs: word %0d with PF 1 disabled left as %s", i, sb.hex(seen)));
          if (enabled == 1 && (status_of(seen) != STATUS_OK || function_of(seen) != 8'(functions[i])
                               || seen[95:80] != queue_sets[i]))
            bench_log::fail($sformatf("case disabled_pf_vfs: word %0d with PF 1 enabled left as %s", i, sb.hex(seen)));
        end
        if (enabled == 0) begin
          ring_write(reg_address(port, UNIT_CLASSIFIER, 'h40), 32'h0000_0203);
          ring_sync();
        end
      end

      // the core resets of reset_table_write clear the classifier again
      table_write(port, UNIT_TABLE_D, 'h41, standard_d('h41));
      table_write(port, UNIT_TABLE_D, 'h42, standard_d('h42));
      ring_sync();
    endtask

    // discard_last_cycle.rst: reads of a VF whose fence was cleared while its FLR waits behind a full
    // own queue. The scan ends one cycle later for each read it discards, and the new reads arrive a
    // cycle later for each cycle of delay, so that some round has a read take its entry in the
    // scan's last cycle.
    task case_discard_last_cycle();
      int port = 2;
      int f = 'h01;
      int old_tags[$];
      int new_tags[4];
      int done_before;
      int guard;
      bench_log::note("case discard_last_cycle");
      case_count = '{0, 0};
      set_tracker(port, 64, 15, 4);
      hosts[port].completion_delay_low = 100;
      hosts[port].completion_delay_high = 100;
      for (int round = 0; round < 16; round++) begin
        int busy_reads = 2 + round / 4;
        int delay = round % 4;
        hosts[port].answer_reads = 0;
        case_base = hosts[port].reads_seen;
        old_tags.delete();
        for (int i = 0; i < busy_reads; i++) begin
          old_tags.push_back(qm.free_tag(port));
          qm.directed.push_back(qm_memory(port, f, 0, window_address(f, i), 2, old_tags[i]));
        end
        wait_until_reads(port, case_base + busy_reads);

        // ten WINDOW errors fill the own queue and hold the input FIFO
        qm.out_mode = 2;
        for (int i = 0; i < 10; i++)
          qm.directed.push_back(qm_msix(port, f, 2 + i % 8));
        guard = 0;
        case_mark = 0;
        while (case_mark < 16 && guard < 400) begin
          wait_core(1);
          case_mark = fifo_held(port) ? case_mark + 1 : 0;
          guard++;
        end
        if (!fifo_held(port))
          bench_log::fail("case discard_last_cycle: the input FIFO never filled");
        done_before = sb.flr[port].done_count;
        ring_write(reg_address(port, UNIT_FLR, 'h00), 32'(f));
        ring_write(reg_address(port, UNIT_FLR, 'h04), 32'(f));
        ring_sync();

        hosts[port].answer_reads = 1;
        qm.out_mode = 0;
        wait_core(delay);
        for (int i = 0; i < 4; i++) begin
          new_tags[i] = qm.free_tag(port);
          qm.directed.push_back(qm_memory(port, f, 0, window_address(f, 10 + i), 2, new_tags[i]));
        end
        wait_flr_done(port, done_before + 1);
        wait_quiet(2000);

        foreach (old_tags[i])
          if (qm.final_kind[port][old_tags[i]] != KIND_ERROR || qm.final_status[port][old_tags[i]] != STATUS_FLR_DISCARD)
            bench_log::fail($sformatf("case discard_last_cycle: round %0d, read %02h busy at the FLR write did not end with FLR_DISCARD",
                                      round, old_tags[i]));
        foreach (new_tags[i]) begin
          int tag = new_tags[i];
          int age = qm.final_edge[port][tag] - qm.read_in_edge[port][tag];
          if (qm.final_edge[port][tag] < 0)
            bench_log::fail($sformatf("case discard_last_cycle: round %0d, read %02h has no final header", round, tag));
          else if (qm.final_kind[port][tag] == KIND_COMPLETION)
            case_count[1]++;
          else if (qm.final_status[port][tag] == STATUS_FLR_DISCARD && qm.final_edge[port][tag] < sb.flr[port].done_edge)
            case_count[0]++;
          else
            bench_log::fail($sformatf("case discard_last_cycle: round %0d, read %02h ended with status %0d %0d cycles after it moved on qm_in",
                                      round, tag, qm.final_status[port][tag], age));
        end
      end
      bench_log::note($sformatf("case discard_last_cycle: of the reads sent after the fence clear, %0d discarded and %0d answered",
                                case_count[0], case_count[1]));
      if (case_count[0] == 0 || case_count[1] == 0)
        bench_log::fail("case discard_last_cycle: the rounds never crossed the end of the discard scan");
      hosts[port].completion_delay_low = 8;
      hosts[port].completion_delay_high = 120;
    endtask

    // reset_owed_completions.rst: the host answers four reads of before a core reset long after it,
    // and those completions must not reach the reads that the QM sends after the reset
    task case_reset_owed_completions();
      int port = 0;
      int new_tags[4] = '{'h71, 'h72, 'h73, 'h74};
      ring_request dropped_read;
      bench_log::note("case reset_owed_completions");
      wait_credits();
      ring_write(reg_address(port, UNIT_TRACKER, 'h04), 32'd15);
      ring_write(reg_address(port, UNIT_TRACKER, 'h08), 32'd15);
      ring_write(reg_address(port, UNIT_TRACKER, 'h00), 32'd100);
      ring_sync();
      hosts[port].answer_reads = 0;
      case_base = hosts[port].reads_seen;
      for (int i = 0; i < 4; i++)
        qm.directed.push_back(qm_memory(port, 'h00, 0, window_address('h00, 20 + i), 1, 'h61 + i));
      for (int i = 0; i < 4; i++) begin
        wait_read_edge(port, case_base + i + 1);
        case_entries[i] = int'(hosts[port].last_read[47:40]);
      end
      case_edge[0] = hosts[port].last_read_edge;
      bench_log::note($sformatf("case reset_owed_completions: reads out on entries %0d, %0d, %0d and %0d at edge %0d",
                                case_entries[0], case_entries[1], case_entries[2], case_entries[3], case_edge[0]));
      while (cycle < case_edge[0] + 20)
        wait_core(1);
      core_reset(3);

      // new reads wait at the QM for tag credits
      while (qm.fifo_credits[port] == 0)
        wait_core(1);
      hosts[port].answer_reads = 1;
      hosts[port].completion_delay_low = 800;
      hosts[port].completion_delay_high = 800;
      foreach (new_tags[i])
        qm.directed.push_back(qm_memory(port, 'h00, 0, window_address('h00, 30 + i), 1, new_tags[i]));

      while (cycle < reset_release_edge + 300)
        wait_core(1);
      for (int p = 0; p < PORTS; p++)
        if (qm.tag_returned[p] != 0)
          bench_log::fail($sformatf("case reset_owed_completions: port %0d returned %0d tag credits before TICK and QUARANTINE were written",
                                    p, qm.tag_returned[p]));
      ring_write(reg_address(-1, UNIT_TRACKER, 'h04), 32'd15);
      ring_write(reg_address(-1, UNIT_TRACKER, 'h08), 32'd15);
      ring_write(reg_address(-1, UNIT_TRACKER, 'h00), 32'd100);
      ring_sync();

      while (cycle < case_edge[0] + 900)
        wait_core(1);
      case_mark = sb.drops_seen;
      foreach (case_entries[i]) begin
        word_t w = host_completion(16'h0100, case_entries[i], 1, 4);
        w[31:29] = 3'b000;
        hosts[port].directed.push_back(w);
      end
      case_edge[1] = cycle;
      wait_core(60);
      dropped_read = ring_post(0, reg_address(port, UNIT_TRACKER, 'h0C), 0);
      ring_sync();
      case_count[0] = sb.drops_seen - case_mark;
      wait_until_reads(port, case_base + 8);
      wait_quiet(2000);

      bench_log::note($sformatf("case reset_owed_completions: TICK written between edges %0d and %0d, old completions sent at edge %0d, first tag credit at edge %0d, %0d dropped",
                                sb.enable_low[port], sb.enable_high[port], case_edge[1], qm.first_tag_credit[port], dropped_read.rdata));
      if (case_count[0] != 4 || dropped_read.rdata != 4)
        bench_log::fail($sformatf("case reset_owed_completions: DROPPED reads %0d after the old completions (bench count %0d), expected 4",
                                  dropped_read.rdata, case_count[0]));
      foreach (new_tags[i]) begin
        int tag = new_tags[i];
        if (qm.final_edge[port][tag] < 0 || qm.final_kind[port][tag] != KIND_COMPLETION
            || qm.final_edge[port][tag] < case_edge[1] + 800)
          bench_log::fail($sformatf("case reset_owed_completions: new read %02h ended at edge %0d (kind %0d, status %0d), not by its own completion after edge %0d",
                                    tag, qm.final_edge[port][tag], qm.final_kind[port][tag], qm.final_status[port][tag],
                                    case_edge[1] + 800));
      end
      wait_credits();
      set_tracker(-1, 64, 15, 4);
      hosts[port].completion_delay_low = 8;
      hosts[port].completion_delay_high = 120;
    endtask

    // reset_table_write.rst: resets that fall inside a cycle while a D table write is on its way
    localparam int CASE_ENTRY = 'h20;

    function bit [63:0] case_pattern(int trial);
      return {32'hC0DE_0000 | 32'(trial), 32'h0000_A5A0 | (32'(trial) << 16) | 32'(trial % 2)};
    endfunction

    task case_neighbours(int port);
      ring_check(reg_address(port, UNIT_TABLE_D, 8 * (CASE_ENTRY - 1) + 4));
      ring_check(reg_address(port, UNIT_TABLE_D, 8 * (CASE_ENTRY + 1)));
      ring_check(reg_address(port, UNIT_TABLE_U, 8 * CASE_ENTRY));
      ring_check(reg_address(port, UNIT_TABLE_U, 8 * CASE_ENTRY + 4));
      ring_check(reg_address(port, UNIT_WINDOW, 8 * CASE_ENTRY + 4));
    endtask

    // One trial: the entry holds case_pattern(trial), the write brings case_pattern(trial + 1), and
    // the reset pin falls at offset after the edge that follows the given number of whole cycles
    // (ring cycles for a ring reset) after the ring took the high half
    task table_write_trial(int port, int trial, bit ring_side, int cycles, realtime offset);
      ring_request write_high;
      ring_request read_low;
      ring_request read_high;
      bit [63:0] old_value = case_pattern(trial);
      bit [63:0] new_value = case_pattern(trial + 1);
      bit [63:0] seen;
      ring_write(reg_address(port, UNIT_TABLE_D, 8 * CASE_ENTRY), new_value[31:0]);
      ring_sync();
      write_high = ring_post(1, reg_address(port, UNIT_TABLE_D, 8 * CASE_ENTRY + 4), new_value[63:32]);
      while (!write_high.accepted)
        wait_core(1);
      access_time = $realtime;
      if (ring_side) begin
        wait_ring(cycles);
        ring_reset(4, offset);
      end else begin
        wait_core(cycles);
        core_reset(8, offset);
        tracker_after_reset();
      end
      ring_wait(write_high);
      read_low = ring_post(0, reg_address(port, UNIT_TABLE_D, 8 * CASE_ENTRY), 0);
      read_high = ring_post(0, reg_address(port, UNIT_TABLE_D, 8 * CASE_ENTRY + 4), 0);
      case_neighbours(port);
      ring_sync();
      seen = {read_high.rdata, read_low.rdata};
      outcome_new = seen == new_value;
      bench_log::note($sformatf("case reset_table_write: %s reset pin fell at %0.3f ns, %0.3f ns after the ring took the write: %s entry",
                                ring_side ? "ring" : "core", reset_fall_time, reset_fall_time - access_time,
                                outcome_new ? "new" : "old"));
      if (read_low.error || read_high.error || (seen != old_value && seen != new_value))
        bench_log::fail($sformatf("case reset_table_write: %s reset %0d cycles and %0.3f ns after the write: entry reads %016h, was %016h, written %016h",
                                  ring_side ? "ring" : "core", cycles, offset, seen, old_value, new_value));
      table_write(port, UNIT_TABLE_D, CASE_ENTRY, case_pattern(trial + 1));
      ring_sync();
    endtask

    task case_reset_table_write();
      int port = 5;
      int trial = 0;
      bench_log::note("case reset_table_write");
      table_write(port, UNIT_TABLE_D, CASE_ENTRY - 1, 64'h1111_2222_3333_4444);
      table_write(port, UNIT_TABLE_D, CASE_ENTRY + 1, 64'h5555_6666_7777_8888);
      table_write(port, UNIT_TABLE_U, CASE_ENTRY, 64'h9999_AAAA_BBBB_CCCC);
      table_write(port, UNIT_WINDOW, CASE_ENTRY, 64'hDDDD_EEEE_FFFF_0000);
      table_write(port, UNIT_TABLE_D, CASE_ENTRY, case_pattern(0));
      ring_sync();
      for (int k = 0; k < 4; k++) begin
        table_write_trial(port, trial, 0, 5 * k, (0.11 + 0.15 * k) * core_period);
        trial++;
      end
      for (int k = 0; k < 3; k++) begin
        table_write_trial(port, trial, 1, k, (0.13 + 0.31 * k) * RING_PERIOD);
        trial++;
      end
      wait_credits();
    endtask

    // reset_register_write.rst: a register write that a core reset interrupts is answered with an
    // error, and the register holds its reset value afterwards
    task test_reset_access();
      ring_request interrupted;
      configure_standard();
      standard_qm_functions();
      wait_credits();
      hosts_directed_only();
      bench_log::note("core resets during TICK writes and an FLR write on port 6");
      for (int k = 0; k < 4; k++) begin
        interrupted = ring_post(1, k < 3 ? reg_address(6, UNIT_TRACKER, 'h00) : reg_address(6, UNIT_FLR, 'h00),
                                k < 3 ? 32'h0000_1234 + 32'(k) : 32'h0000_0041);
        while (!interrupted.accepted)
          wait_core(1);
        access_time = $realtime;
        wait_core(5 * (k % 3) + 5);
        core_reset(8, (0.26 + 0.15 * (k % 3)) * core_period);
        ring_wait(interrupted);
        bench_log::note($sformatf("core reset pin fell %0.3f ns after the ring took the %s write",
                                  reset_fall_time - access_time, k < 3 ? "TICK" : "FLR"));
        ring_check(reg_address(6, UNIT_TRACKER, 'h00));
        ring_check(reg_address(6, UNIT_FLR, 'h48));
        tracker_after_reset();
        ring_sync();
        wait_core(200);
      end
      finish_checks();
      print_statistics();
    endtask

    // A ring reset while a response waits for ring_rsp_ready
    task case_ring_reset_response();
      ring_request held;
      bench_log::note("case ring reset with a response waiting");
      ring.rsp_ready_percent = 0;
      held = ring_post(0, reg_address(5, UNIT_TRACKER, 'h00), 0);
      while (!held.accepted)
        wait_ring(1);
      while (ring_rsp_valid !== 1'b1)
        wait_ring(1);
      ring_reset(4, 0.4 * RING_PERIOD);
      ring.rsp_ready_percent = 100;
      ring_check(reg_address(5, UNIT_TRACKER, 'h04));
      ring_sync();
    endtask

    // kept_word_reset.rst: the QM raises one word at the edge at which qm_in_ready falls and keeps
    // it through the core reset, first a memory write in the shortest reset, then an MSIX word in a
    // long one
    localparam int KEPT_CREDIT_WINDOW = PORTS * FIFO_SLOTS + 1 + 40;

    function void watch_start(word_t w);
      watch_word = w;
      watch_fall = -1;
      watch_first_low = -1;
      watch_ready_edge = -1;
      watch_moved = -1;
      watch_broken = -1;
      watch_on = 1;
      kept_lowest = FIFO_SLOTS;
      kept_highest = -FIFO_SLOTS;
      kept_credits_edge = -1;
    endfunction

    function void kept_counts(int port);
      if (qm.fifo_credits[port] < kept_lowest)
        kept_lowest = qm.fifo_credits[port];
      for (int p = 0; p < PORTS; p++)
        if (qm.fifo_credits[p] > kept_highest)
          kept_highest = qm.fifo_credits[p];
      if (kept_credits_edge < 0 && returned_after_reset() == PORTS * FIFO_SLOTS + 1)
        kept_credits_edge = cycle;
    endfunction

    function int returned_after_reset();
      int count = 0;
      for (int p = 0; p < PORTS; p++)
        count += qm.fifo_returned[p];
      return count;
    endfunction

    task kept_word_trial(int port, word_t w, int cycles, string name);
      upstream_t expected;
      wait_credits();
      wait_quiet(1000);
      case_base = hosts[port].received;
      watch_start(w);
      qm.ready_fall_words.push_back(w);
      case_edge[0] = cycle + 1;
      core_reset(cycles);

      // FIFO credits after the release
      while (cycle < reset_release_edge + KEPT_CREDIT_WINDOW) begin
        wait_core(1);
        kept_counts(port);
      end
      bench_log::note($sformatf("case kept_word_reset: port %0d %s, core_rst_n fell after edge %0d and rose before edge %0d, qm_in_ready fell at edge %0d, the word was offered from edge %0d and moved at edge %0d",
                                port, name, case_edge[0], reset_release_edge, watch_fall, watch_first_low, watch_moved));
      bench_log::note($sformatf("case kept_word_reset: port %0d %s, every FIFO credit back by edge %0d, port %0d returned %0d, the QM's count for it went from %0d to %0d",
                                port, name, kept_credits_edge, port, qm.fifo_returned[port], kept_lowest,
                                qm.fifo_credits[port]));
      if (watch_first_low < 0 || watch_first_low != watch_fall + 1)
        bench_log::fail($sformatf("case kept_word_reset: port %0d %s not raised at the edge at which qm_in_ready fell", port, name));
      if (watch_moved < 0 || watch_moved != watch_ready_edge)
        bench_log::fail($sformatf("case kept_word_reset: port %0d %s moved at edge %0d, the first edge with qm_in_ready at 1 was %0d",
                                  port, name, watch_moved, watch_ready_edge));
      for (int p = 0; p < PORTS; p++)
        if (qm.fifo_returned[p] != FIFO_SLOTS + int'(p == port) || qm.fifo_credits[p] != FIFO_SLOTS)
          bench_log::fail($sformatf("case kept_word_reset: port %0d returned %0d FIFO credits in %0d cycles after the reset, and the QM holds %0d",
                                    p, qm.fifo_returned[p], KEPT_CREDIT_WINDOW, qm.fifo_credits[p]));
      if (kept_lowest != -1 || kept_highest > FIFO_SLOTS)
        bench_log::fail($sformatf("case kept_word_reset: the QM's FIFO counts ran from %0d (port %0d) to %0d, expected -1 to %0d",
                                  kept_lowest, port, kept_highest, FIFO_SLOTS));
      watch_on = 0;

      // tag credits, then the word on the host side
      tracker_after_reset();
      ring_sync();
      wait_credits();
      wait_quiet(1000);
      expected = sb.cfg[port].qm_input(w, 0);
      if (!expected.accepted || !expected.to_host)
        bench_log::fail($sformatf("case kept_word_reset: port %0d %s predicted with status %0d, not as a word for host%0d_tx",
                                  port, name, expected.status, port));
      if (hosts[port].received != case_base + 1 || !quiet())
        bench_log::fail($sformatf("case kept_word_reset: port %0d %s, %0d words on host%0d_tx after the reset, %0d still expected",
                                  port, name, hosts[port].received - case_base, port, sb.pending_words()));
    endtask

    task case_kept_word_reset();
      bench_log::note("case kept_word_reset");
      qm.keep_in_reset = 1;
      kept_word_trial(7, qm_memory(7, 'h00, 1, window_address('h00, 90), 2), 0, "memory write");
      kept_word_trial(3, qm_msix(3, 'h00, 1), 20, "MSIX word");
      qm.keep_in_reset = 0;
    endtask

    task test_cases();
      configure_standard();
      standard_qm_functions();
      wait_credits();
      hosts_directed_only();
      case_flr_done_order();
      case_late_split_completion();
      case_own_header_order();
      case_rejected_read_credit();
      case_tracker_collision();
      case_tracker_forwarding();
      case_late_completions_four();
      case_dropped_payload();
      case_discard_last_cycle();
      case_core_reset_credits();
      case_reset_owed_completions();
      case_disabled_pf_vfs();
      case_reset_table_write();
      case_ring_reset_response();
      case_kept_word_reset();
      finish_checks();
      print_statistics();
    endtask

    task run_test();
      case (test_name)
        "workload": test_workload();
        "one_port": test_one_port();
        "latency": test_latency();
        "host_stall": test_host_stall();
        "random_stall": test_random_stall();
        "flr_vf": test_flr_vf();
        "flr_pf": test_flr_pf();
        "timeout": test_timeout();
        "resets": test_resets();
        "registers": test_registers();
        "cases": test_cases();
        "reset_access": test_reset_access();
        default: bench_log::fail($sformatf("no run named %s", test_name));
      endcase
    endtask
  endclass

endpackage
