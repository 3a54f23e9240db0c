// Queue manager model: spends credits on qm_in, accepts qm_out, answers the hosts' requests
package hpm_qm_agent_pkg;
  import hpm_ref_model::*;
  import hpm_bench_pkg::*;
  import hpm_scoreboard_pkg::*;

  class credit_arrival;
    int usable_edge;
    int port;
    bit tag;
  endclass

  class qm_agent;
    scoreboard   sb;
    bench_random rng;

    // stimulus knobs
    bit          enabled = 0;
    int          in_percent = 100;
    bit [7:0]    port_mask = 8'hFF;
    int          read_weight = 35;
    int          write_weight = 30;
    int          msix_weight = 12;
    int          completion_weight = 15;
    int          other_weight = 3;
    int          outside_percent = 8;
    int          read_length_high = 16;
    bit          msix_in_range = 0;
    int          functions[PORTS][$];

    // qm_out_ready: 0 ready, 1 random, 2 held low
    int          out_mode = 0;
    int          out_ready_percent = 70;

    int          fifo_credits[PORTS];
    int          tag_credits[PORTS];
    int          fifo_returned[PORTS];
    int          tag_returned[PORTS];
    int          first_tag_credit[PORTS];
    credit_arrival arrivals[$];
    bit          tag_in_use[PORTS][256];
    int          next_tag[PORTS];
    int          reads_out[PORTS];
    word_t       host_answers[PORTS][$];
    word_t       directed[$];
    int          last_port = 0;

    // where each QM tag's last read went and how it ended
    int          read_in_edge[PORTS][256];
    int          final_edge[PORTS][256];
    bit [2:0]    final_kind[PORTS][256];
    bit [2:0]    final_status[PORTS][256];

    bit          in_valid = 0;
    word_t       in_data = '0;
    int          sent;

    // keeping the offered word through a core reset instead of withdrawing it
    bit          keep_in_reset = 0;
    word_t       ready_fall_words[$];
    bit          kept = 0;
    bit          ready_last = 0;

    function new(scoreboard board, bit [63:0] seed);
      sb = board;
      rng = new(seed ^ 64'h51F0_0000_0000_0000);
    endfunction

    // Credits drop to zero while qm_in_ready is low. With keep_in_reset a word on qm_in stays, except
    // a memory read, because no tag credit rule covers a read kept through the reset.
    function void restart();
      for (int p = 0; p < PORTS; p++) begin
        fifo_credits[p] = 0;
        tag_credits[p] = 0;
        fifo_returned[p] = 0;
        tag_returned[p] = 0;
        first_tag_credit[p] = -1;
        reads_out[p] = 0;
        host_answers[p].delete();
        for (int t = 0; t < 256; t++)
          tag_in_use[p][t] = 0;
      end
      arrivals.delete();
      kept = keep_in_reset && in_valid && !(kind_of(in_data) == KIND_REQUEST && is_memory_read(in_data));
      in_valid = kept;
      directed.delete();
    endfunction

    function int free_tag(int p);
      for (int i = 0; i < 256; i++) begin
        int t = (next_tag[p] + i) % 256;
        if (!tag_in_use[p][t]) begin
          next_tag[p] = (t + 1) % 256;
          return t;
        end
      end
      return -1;
    endfunction

    function bit [63:0] device_address(int p, bit [7:0] f, int length, output bit outside);
      port_config c = sb.cfg[p];
      bit [63:0] address;
      int bytes = 4 * length;
      outside = rng.chance(outside_percent);
      if (outside) begin
        case (rng.range(0, 3))
          0: address = (64'd1 << 44) - 64'(4 * rng.range(1, 8));
          1: address = (64'd1 << 44) + 64'(4 * rng.range(0, 1000));
          2: address = rng.next();
          default: begin
            address = {20'd0, c.window[f][63:32], 12'd0} + 64'h1000 - 64'(4 * rng.range(1, 4));
          end
        endcase
        return address & 64'hFFFF_FFFF_FFFF_FFFC;
      end
      if (c.window_enable(f)) begin
        bit [31:0] base_page = c.window[f][31:0];
        bit [31:0] limit_page = c.window[f][63:32];
        bit [63:0] draw = rng.next();
        bit [63:0] page = 64'(base_page) + ((limit_page > base_page) ? (draw % 64'(limit_page - base_page + 1)) : 0);
        bit [63:0] in_page = 64'(4 * rng.range(0, (4096 - bytes) / 4));
        return (page << 12) + in_page;
      end
      if (rng.chance(30))
        return 64'(rng.word32()) & 64'hFFFF_F000;
      return (rng.next() & 64'h0000_0FFF_FFFF_E000);
    endfunction

    function word_t memory_request(int p, bit [7:0] f, bit write, int tag);
      word_t w = '0;
      int length = rng.range(1, read_length_high);
      bit outside;
      bit [63:0] address;
      bit four;
      w[127:0] = rng.bits128();
      address = device_address(p, f, length, outside);
      four = rng.chance(30);
      four = four || address[63:32] != 0;
      w[31:29] = {1'b0, write, four};
      w[28:24] = TYPE_MEMORY;
      w[9:0] = 10'(length);
      if (!write)
        w[47:40] = 8'(tag);
      if (four) begin
        w[95:64] = address[63:32];
        w[127:98] = address[31:2];
      end else begin
        w[95:66] = address[31:2];
      end
      return w;
    endfunction

    function word_t sideband(word_t w, bit [2:0] kind, int p, bit [7:0] f);
      w[159:128] = '0;
      w[SB_KIND +: 3] = kind;
      w[SB_PORT +: 3] = 3'(p);
      w[SB_FUNCTION +: 8] = f;
      w[SB_RESERVED +: 3] = 3'(rng.range(0, 7));
      return w;
    endfunction

    function word_t make_word(int p, bit want_read);
      bit [7:0] f = 8'(functions[p][rng.range(0, functions[p].size() - 1)]);
      int total = write_weight + msix_weight + completion_weight + other_weight + (want_read ? read_weight : 0);
      int pick = rng.range(1, total);
      word_t w = '0;
      if (want_read) begin
        if (pick <= read_weight) begin
          int tag = free_tag(p);
          tag_in_use[p][tag] = 1;
          reads_out[p]++;
          return sideband(memory_request(p, f, 0, tag), KIND_REQUEST, p, f);
        end
        pick -= read_weight;
      end
      if (pick <= write_weight)
        return sideband(memory_request(p, f, 1, 0), KIND_REQUEST, p, f);
      pick -= write_weight;
      if (pick <= msix_weight) begin
        port_config c = sb.cfg[p];
        bit beyond;
        bit fold;
        w[127:0] = rng.bits128();
        w[31:29] = 3'b010;
        w[28:24] = TYPE_MEMORY;
        w[9:0] = 10'd1;
        w[65:64] = 2'b00;
        beyond = rng.chance(10);
        w[105:96] = 10'(rng.range(0, int'(c.vector_count(f)) + (beyond ? 2 : 0)));
        fold = rng.chance(50) || msix_in_range;
        if (w[105:96] >= c.vector_count(f) && c.vector_count(f) != 0 && fold)
          w[105:96] = 10'(rng.range(0, int'(c.vector_count(f)) - 1));
        return sideband(w, KIND_MSIX, p, f);
      end
      pick -= msix_weight;
      if (pick <= completion_weight) begin
        if (host_answers[p].size() > 0)
          return host_answers[p].pop_front();
        w[127:0] = rng.bits128();
        w[31:29] = rng.chance(70) ? 3'b010 : 3'b000;
        w[28:24] = TYPE_COMPLETION;
        return sideband(w, KIND_COMPLETION, p, f);
      end
      w[127:0] = rng.bits128();
      w[31:29] = {1'b0, w[30:29]};
      w[28:24] = TYPE_CONFIG0;
      if (rng.chance(50))
        return sideband(w, KIND_REQUEST, p, f);
      begin
        bit [2:0] reserved[5] = '{3'd0, 3'd4, 3'd5, 3'd6, 3'd7};
        return sideband(w, reserved[rng.range(0, 4)], p, f);
      end
    endfunction

    // A credit returned at edge t may be spent from edge t + 2
    function void collect(int now);
      for (int i = arrivals.size() - 1; i >= 0; i--)
        if (arrivals[i].usable_edge <= now) begin
          int p = arrivals[i].port;
          if (arrivals[i].tag) begin
            tag_credits[p]++;
          end else begin
            fifo_credits[p]++;
            if (fifo_credits[p] > FIFO_SLOTS)
              bench_log::fail($sformatf("port %0d: the QM holds %0d FIFO credits, more than the FIFO has slots",
                                        p, fifo_credits[p]));
          end
          arrivals.delete(i);
        end
    endfunction

    // A registered sender decides at the edge at which qm_in_ready falls on what it saw before it,
    // so it may raise a word there on a credit that it still held
    function void raise_at_fall();
      int p = port_of(ready_fall_words[0]);
      if (fifo_credits[p] <= 0)
        return;
      in_data = ready_fall_words.pop_front();
      in_valid = 1;
      fifo_credits[p]--;
    endfunction

    // Word offered for the next edge
    function void offer(int now, bit ready);
      bit go;
      if (!ready) begin
        if (keep_in_reset && ready_last && !in_valid && ready_fall_words.size() > 0)
          raise_at_fall();
        ready_last = 0;
        restart();
        return;
      end
      ready_last = 1;
      collect(now);
      if (in_valid)
        return;
      if (directed.size() > 0) begin
        int p = port_of(directed[0]);
        bit read = kind_of(directed[0]) == KIND_REQUEST && is_memory_read(directed[0]);
        if (fifo_credits[p] > 0 && (!read || tag_credits[p] > 0)) begin
          in_data = directed.pop_front();
          in_valid = 1;
          fifo_credits[p]--;
          if (read) begin
            tag_credits[p]--;
            tag_in_use[p][in_data[47:40]] = 1;
            reads_out[p]++;
          end
        end
        return;
      end
      go = rng.chance(in_percent);
      if (!enabled || !go)
        return;
      for (int i = 1; i <= PORTS; i++) begin
        int p = (last_port + i) % PORTS;
        bit want_read;
        if (!port_mask[p] || fifo_credits[p] == 0 || functions[p].size() == 0)
          continue;
        want_read = free_tag(p) >= 0;
        want_read = want_read && tag_credits[p] > 0;
        in_data = make_word(p, want_read);
        in_valid = 1;
        fifo_credits[p]--;
        if (kind_of(in_data) == KIND_REQUEST && is_memory_read(in_data))
          tag_credits[p]--;
        last_port = p;
        return;
      end
    endfunction

    function int open_reads();
      int count = 0;
      for (int p = 0; p < PORTS; p++)
        count += reads_out[p];
      return count;
    endfunction

    function bit idle_out();
      if (in_valid || directed.size() > 0)
        return 0;
      for (int p = 0; p < PORTS; p++)
        if (reads_out[p] != 0)
          return 0;
      return 1;
    endfunction

    function void in_moved(int now);
      if (kind_of(in_data) == KIND_REQUEST && is_memory_read(in_data)) begin
        read_in_edge[port_of(in_data)][in_data[47:40]] = now;
        final_edge[port_of(in_data)][in_data[47:40]] = -1;
      end
      // a kept word spends one of the FIFO credits returned after the reset
      if (kept)
        fifo_credits[port_of(in_data)]--;
      kept = 0;
      in_valid = 0;
      sent++;
    endfunction

    function void record_final(int p, bit [7:0] tag, bit [2:0] kind, bit [2:0] status, int now);
      final_edge[p][tag] = now;
      final_kind[p][tag] = kind;
      final_status[p][tag] = status;
    endfunction

    function bit out_ready();
      if (out_mode == 2)
        return 0;
      if (out_mode == 1)
        return rng.chance(out_ready_percent);
      return 1;
    endfunction

    function void release_tag(int p, bit [7:0] tag);
      if (!tag_in_use[p][tag])
        bench_log::fail($sformatf("port %0d final header for QM tag %02h, which has no read out", p, tag));
      tag_in_use[p][tag] = 0;
      reads_out[p]--;
    endfunction

    function void on_out(word_t w, int now);
      bit [2:0] kind = kind_of(w);
      int p = port_of(w);
      if (w[SB_FIFO_CREDIT]) begin
        credit_arrival a = new();
        a.usable_edge = now + 2;
        a.port = int'(w[SB_FIFO_PORT +: 3]);
        a.tag = 0;
        arrivals.push_back(a);
        fifo_returned[a.port]++;
        if (fifo_credits[a.port] + pending(a.port, 0) > FIFO_SLOTS)
          bench_log::fail($sformatf("port %0d returned more FIFO credits than the QM spent", a.port));
      end
      if (w[SB_TAG_CREDIT]) begin
        credit_arrival a = new();
        a.usable_edge = now + 2;
        a.port = int'(w[SB_TAG_PORT +: 3]);
        a.tag = 1;
        arrivals.push_back(a);
        tag_returned[a.port]++;
        if (first_tag_credit[a.port] < 0)
          first_tag_credit[a.port] = now;
        if (tag_credits[a.port] + pending(a.port, 1) > tracker_entries)
          bench_log::fail($sformatf("port %0d returned more tag credits than it has entries", a.port));
        sb.check_tag_credits(a.port, tag_credits[a.port] + pending(a.port, 1), now);
      end
      if (w[SB_FINAL]) begin
        if (kind == KIND_COMPLETION || (kind == KIND_ERROR
            && (status_of(w) == STATUS_TIMEOUT || status_of(w) == STATUS_FLR_DISCARD))) begin
          release_tag(p, w[79:72]);
          record_final(p, w[79:72], kind, status_of(w), now);
        end else if (kind == KIND_ERROR) begin
          release_tag(p, w[47:40]);
          record_final(p, w[47:40], kind, status_of(w), now);
        end
      end
      if (kind == KIND_REQUEST && status_of(w) == STATUS_OK
          && (is_memory_read(w) || (type_of(w) == TYPE_CONFIG0))) begin
        word_t answer = '0;
        answer[127:0] = rng.bits128();
        answer[31:29] = is_memory_read(w) ? 3'b010 : 3'b000;
        answer[28:24] = TYPE_COMPLETION;
        answer[9:0] = w[9:0];
        answer[95:72] = w[63:40];
        if (host_answers[p].size() < 16)
          host_answers[p].push_back(sideband(answer, KIND_COMPLETION, p, function_of(w)));
      end
    endfunction

    function int pending(int p, bit tag);
      int count = 0;
      foreach (arrivals[i])
        if (arrivals[i].port == p && arrivals[i].tag == tag)
          count++;
      return count;
    endfunction
  endclass

endpackage
