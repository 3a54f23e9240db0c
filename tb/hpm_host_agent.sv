// Host controller model: requests and completions towards the block, bounded stalls on its output
package hpm_host_agent_pkg;
  import hpm_ref_model::*;
  import hpm_bench_pkg::*;
  import hpm_scoreboard_pkg::*;

  class owed_completion;
    int    due_edge;
    word_t word;
  endclass

  class host_agent;
    int          port;
    scoreboard   sb;
    bench_random rng;

    // stimulus knobs
    bit          enabled = 0;
    int          rx_percent = 100;
    int          memory_weight = 60;
    int          config_weight = 15;
    int          message_weight = 5;
    int          other_weight = 3;
    int          bad_completion_percent = 0;
    int          unmatched_percent = 5;
    int          completion_delay_low = 8;
    int          completion_delay_high = 120;
    int          most_parts = 3;
    bit          hold_completions = 0;
    int          release_budget = 0;
    bit          answer_reads = 1;

    // output stalls: 0 ready, 1 random bounded, 2 held low
    int          tx_mode = 0;
    int          tx_ready_percent = 70;
    int          tx_low_limit = 12;
    int          tx_low_run = 0;

    bit          rx_valid = 0;
    word_t       rx_data = '0;
    owed_completion owed[$];
    word_t       directed[$];
    int          sent = 0;
    int          received = 0;
    int          reads_seen = 0;
    word_t       last_read;
    int          last_read_edge;

    function new(int port_index, scoreboard board, bit [63:0] seed);
      port = port_index;
      sb = board;
      rng = new(seed ^ (64'(port_index) << 40));
    endfunction

    function port_config cfg();
      return sb.cfg[port];
    endfunction

    // free header bits: traffic class, attributes, byte enables and the like
    function word_t noise();
      word_t w = '0;
      w[127:0] = rng.bits128();
      w[159:128] = rng.word32();
      return w;
    endfunction

    function word_t set_memory(word_t w, bit write, bit [63:0] address, int length);
      bit long_form = rng.chance(20);
      bit four = address[63:32] != 0 || long_form;
      w[31:29] = {1'b0, write, four};
      w[28:24] = TYPE_MEMORY;
      w[9:0] = 10'(length);
      if (four) begin
        w[95:64] = address[63:32];
        w[127:96] = {address[31:2], w[97:96]};
      end else begin
        w[95:64] = {address[31:2], w[65:64]};
      end
      return w;
    endfunction

    function bit [63:0] memory_address();
      port_config c = cfg();
      int pf;
      int bar;
      int s;
      bit to_pf;
      bit [63:0] base;
      bit [63:0] offset;
      if (rng.chance(unmatched_percent))
        return {rng.next()} & 64'hFFFF_FFFF_FFFF_FFFC;
      pf = rng.range(0, 3);
      bar = rng.range(0, 3);
      to_pf = rng.chance(80);
      if (bar >= 2 && (!c.vf_enable[pf] || c.num_vfs[pf] == 0) && to_pf)
        bar = rng.range(0, 1);
      s = int'(c.bar_size[pf][bar]);
      base = c.bar_base[pf][bar];
      offset = rng.next() & ((64'd1 << s) - 64'd1);
      if (rng.chance(15))
        offset = (64'd1 << s) - 64'(4 * rng.range(1, 4));
      if (bar >= 2) begin
        int n = rng.range(1, int'(c.num_vfs[pf]) + 1);
        base = base + (64'(n - 1) << s);
      end
      return (base + offset) & 64'hFFFF_FFFF_FFFF_FFFC;
    endfunction

    function bit [15:0] target_rid();
      port_config c = cfg();
      int pf;
      bit to_vf;
      if (rng.chance(unmatched_percent))
        return rng.word32()[15:0];
      pf = rng.range(0, 3);
      to_vf = rng.chance(60);
      if (c.vf_enable[pf] && c.num_vfs[pf] != 0 && to_vf)
        return c.vf_rid(pf, rng.range(1, int'(c.num_vfs[pf]) + 1));
      return c.pf_rid[pf];
    endfunction

    function word_t request();
      word_t w = noise();
      int total = memory_weight + config_weight + message_weight + other_weight;
      int pick = rng.range(1, total);
      if (pick <= memory_weight) begin
        bit write = rng.chance(50);
        bit [63:0] address = memory_address();
        int length = rng.range(0, 31);
        return set_memory(w, write, address, length);
      end
      pick -= memory_weight;
      if (pick <= config_weight) begin
        w[31:29] = rng.chance(50) ? 3'b010 : 3'b000;
        w[28:24] = TYPE_CONFIG0;
        w[9:0] = 10'd1;
        w[95:80] = target_rid();
        return w;
      end
      pick -= config_weight;
      if (pick <= message_weight) begin
        w[31:29] = rng.chance(50) ? 3'b011 : 3'b001;
        w[28:24] = TYPE_MESSAGE_ID;
        w[95:80] = target_rid();
        return w;
      end
      begin
        bit [4:0] other_types[6] = '{5'b00010, 5'b00101, 5'b10000, 5'b10011, 5'b00001, 5'b01011};
        w[31:29] = {1'b0, w[30:29]};
        w[28:24] = other_types[rng.range(0, 5)];
        return w;
      end
    endfunction

    function word_t bad_completion();
      word_t w = noise();
      w[31:29] = 3'b010;
      w[28:24] = TYPE_COMPLETION;
      w[9:0] = 10'd1;
      w[47:45] = 3'd0;
      w[43:32] = 12'd4;
      if (rng.chance(50)) begin
        w[79:72] = 8'(rng.range(tracker_entries, 255));
      end else begin
        w[79:72] = 8'(rng.range(0, tracker_entries - 1));
        w[95:80] = 16'hFFFF;
      end
      return w;
    endfunction

    // Completions for a device read: one, two or three parts, or one unsuccessful
    function void answer(word_t read, int now);
      int length = length_of(read);
      int parts = 1 + int'(rng.chance(40)) + int'(rng.chance(40));
      int remaining = length;
      int due = now + rng.range(completion_delay_low, completion_delay_high);
      bit unsuccessful = rng.chance(5);
      if (parts > most_parts)
        parts = most_parts;
      if (length >= 1024 || length < parts)
        parts = 1;
      for (int i = 0; i < parts; i++) begin
        owed_completion c = new();
        word_t w = noise();
        int part = rng.range(1, remaining - (parts - 1 - i));
        if (i == parts - 1)
          part = remaining;
        w[31:29] = unsuccessful ? 3'b000 : 3'b010;
        w[28:24] = TYPE_COMPLETION;
        w[9:0] = unsuccessful ? 10'd0 : 10'(part);
        w[47:45] = unsuccessful ? 3'b001 : 3'b000;
        w[44] = 1'b0;
        w[43:32] = 12'(4 * remaining);
        w[95:80] = read[63:48];
        w[79:72] = read[47:40];
        w[71] = 1'b0;
        c.due_edge = due;
        c.word = w;
        owed.push_back(c);
        remaining -= part;
        due += rng.range(1, 6);
        if (unsuccessful)
          break;
      end
    endfunction

    // Word offered for the next edge
    function void offer(int now);
      if (rx_valid)
        return;
      if (directed.size() > 0) begin
        rx_valid = 1;
        rx_data = directed.pop_front();
        return;
      end
      if (!rng.chance(rx_percent))
        return;
      if ((!hold_completions || release_budget > 0) && owed.size() > 0 && owed[0].due_edge <= now) begin
        rx_valid = 1;
        rx_data = owed.pop_front().word;
        if (hold_completions)
          release_budget--;
        return;
      end
      if (!enabled)
        return;
      rx_valid = 1;
      if (rng.chance(bad_completion_percent))
        rx_data = bad_completion();
      else
        rx_data = request();
    endfunction

    function void rx_moved();
      rx_valid = 0;
      sent++;
    endfunction

    function bit tx_ready();
      if (tx_mode == 2)
        return 0;
      if (tx_mode == 1) begin
        bit ready_now = rng.chance(tx_ready_percent);
        if (tx_low_run >= tx_low_limit || ready_now) begin
          tx_low_run = 0;
          return 1;
        end
        tx_low_run++;
        return 0;
      end
      return 1;
    endfunction

    function void on_tx(word_t w, int now);
      received++;
      if (!w[HOST_DISCARD] && is_memory_read(w)) begin
        reads_seen++;
        last_read = w;
        last_read_edge = now;
        if (answer_reads)
          answer(w, now);
      end
    endfunction

    function void reset();
      rx_valid = 0;
      tx_low_run = 0;
      directed.delete();
    endfunction
  endclass

endpackage
