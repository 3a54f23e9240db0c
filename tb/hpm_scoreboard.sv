// Scoreboard: predicts every output word from the reference model and the observed inputs
package hpm_scoreboard_pkg;
  import hpm_ref_model::*;
  import hpm_bench_pkg::*;

  typedef enum {ENTRY_FREE, ENTRY_BUSY, ENTRY_QUARANTINE} entry_state_t;

  // One device read that the block accepted. It stays open until its final header is seen, which
  // can be after its entry went to a newer read: the read is then detached from the entry.
  class read_record;
    int        entry;
    bit [15:0] rid;
    bit [7:0]  qm_tag;
    bit [7:0]  function_index;
    int        alloc_low;
    int        alloc_high;
    int        flr_edge = -1;
    bit        after_clear;
    bit        open = 1;
    bit        detached;
    int        racing_items;
    bit        end_required;
    bit        quarantine_hit;
    bit        late_reported;
  endclass

  class tracker_entry;
    entry_state_t state = ENTRY_QUARANTINE;
    read_record   read;
    int           quarantine_low = 32'h7FFF_FFFF;
    int           quarantine_high = 32'h7FFF_FFFF;
  endclass

  // A host word on its way to qm_out, or a completion that may be dropped. A dropped completion
  // with payload still reaches qm_out, in its discard form.
  class down_item;
    int         rx_edge;
    word_t      received;
    word_t      options[$];
    bit         discard_known;
    word_t      discard_form;
    bit         droppable;
    int         function_index = -1;
    bit         is_completion;
    read_record read;
    bit         last;
    bit         racing;
  endclass

  // A QM word on its way to the host, to the QM as an ERROR, or both
  class up_item;
    int        in_edge;
    word_t     received;
    upstream_t options[$];
    bit        host_done;
    bit        error_done;
    bit        host_seen;
    bit        error_seen;
    bit        processed;
    bit [2:0]  early_end;
    int        early_edge;
  endclass

  class flr_record;
    bit       active = 0;
    bit [7:0] target = 0;
    int       cutoff_edge = 0;
    int       done_count = 0;
    int       done_edge = -1;
  endclass

  class ring_expect;
    bit        write;
    bit [23:0] address;
    bit [31:0] wdata;
    register_t kind;
    int        begin_edge;
    bit        error_known = 1;
    bit        error;
    bit        data_known;
    bit [31:0] data;
    bit        clears_dropped;
    bit        ports[PORTS];
  endclass

  class scoreboard;
    port_config   cfg[PORTS];
    port_config   next_cfg[PORTS];
    port_config   between_cfg[PORTS];
    down_item     down[PORTS][$];
    up_item       up[PORTS][$];
    tracker_entry entries[PORTS][MAX_ENTRIES];
    read_record   detached[PORTS][$];
    flr_record    flr[PORTS];
    int           dropped[PORTS] = '{default: 0};
    int           max_latency = 0;
    int           latency_samples = 0;
    int           words_checked = 0;
    int           status_seen[8] = '{default: 0};
    bit           trace[PORTS] = '{default: 0};
    int           own_headers_seen[8] = '{default: 0};
    int           races_delivered = 0;
    int           races_dropped = 0;
    int           drops_seen = 0;
    int           fenced_vf_seen[PORTS] = '{default: 0};
    int           own_header_edge[PORTS] = '{default: 0};
    word_t        last_down[PORTS];
    int           discards_seen = 0;

    // TICK and QUARANTINE writes since the last core reset, and the ring edges of the later one
    bit           tick_written[PORTS] = '{default: 0};
    bit           quarantine_written[PORTS] = '{default: 0};
    bit           ticks_enabled[PORTS] = '{default: 0};
    int           enable_low[PORTS] = '{default: 0};
    int           enable_high[PORTS] = '{default: 0};

    function new();
      for (int p = 0; p < PORTS; p++) begin
        cfg[p] = new();
        next_cfg[p] = null;
        between_cfg[p] = null;
        flr[p] = new();
        for (int k = 0; k < MAX_ENTRIES; k++)
          entries[p][k] = new();
      end
    endfunction

    function string hex(word_t w);
      return $sformatf("%040h", w);
    endfunction

    // Core reset

    function void core_reset_begin();
      for (int p = 0; p < PORTS; p++) begin
        down[p].delete();
        up[p].delete();
        detached[p].delete();
        cfg[p].reset_core();
        next_cfg[p] = null;
        between_cfg[p] = null;
        flr[p].active = 0;
        dropped[p] = 0;
        tick_written[p] = 0;
        quarantine_written[p] = 0;
        ticks_enabled[p] = 0;
        for (int k = 0; k < MAX_ENTRIES; k++) begin
          entries[p][k].state = ENTRY_QUARANTINE;
          entries[p][k].read = null;
          entries[p][k].quarantine_low = 32'h7FFF_FFFF;
          entries[p][k].quarantine_high = 32'h7FFF_FFFF;
        end
      end
    endfunction

    // Every entry starts in quarantine, and no tick counts until firmware has written TICK and
    // QUARANTINE of the port
    function void core_reset_end(int release_edge);
      for (int p = 0; p < PORTS; p++) begin
        tick_written[p] = 0;
        quarantine_written[p] = 0;
        ticks_enabled[p] = 0;
        for (int k = 0; k < MAX_ENTRIES; k++) begin
          entries[p][k].quarantine_low = 32'h7FFF_FFFF;
          entries[p][k].quarantine_high = 32'h7FFF_FFFF;
        end
      end
    endfunction

    // The later of the two writes took effect between the ring taking it (low) and its response
    // (high). If it was QUARANTINE, the tick phase is arbitrary, so the QUARANTINE-th tick comes
    // between (QUARANTINE - 1) x TICK and QUARANTINE x TICK after it.
    function void reset_quarantine_timed(int p, int low, int high);
      int ticks = cfg[p].quarantine_ticks();
      int period = cfg[p].tick_cycles();
      ticks_enabled[p] = 1;
      enable_low[p] = low;
      enable_high[p] = high;
      for (int k = 0; k < MAX_ENTRIES; k++)
        if (entries[p][k].state == ENTRY_QUARANTINE && entries[p][k].read == null) begin
          entries[p][k].quarantine_low = low + (ticks - 1) * period - 8;
          entries[p][k].quarantine_high = high + ticks * period + RESET_SLACK;
        end
    endfunction

    function bit all_ticks_enabled();
      for (int p = 0; p < PORTS; p++)
        if (!ticks_enabled[p])
          return 0;
      return 1;
    endfunction

    // Latest end of the quarantines that follow the reset
    function int reset_quarantine_latest();
      int latest = 0;
      for (int p = 0; p < PORTS; p++) begin
        int end_edge = enable_high[p] + cfg[p].quarantine_ticks() * cfg[p].tick_cycles() + RESET_SLACK;
        if (!ticks_enabled[p])
          return 32'h7FFF_FFFF;
        if (end_edge > latest)
          latest = end_edge;
      end
      return latest;
    endfunction

    // Downstream

    function void add_down_option(down_item item, word_t option);
      foreach (item.options[i])
        if (item.options[i] == option)
          return;
      item.options.push_back(option);
    endfunction

    function void request_options(int p, down_item item, port_config c);
      int f = c.host_request_function(item.received);
      bit fenced = (f >= 0) && c.fence[f];
      if (f >= 0 && !c.d_known[f])
        bench_log::fail($sformatf("bench: port %0d host word reaches function %02h whose D word was never written", p, f));
      add_down_option(item, c.host_request(item.received, p, fenced));
    endfunction

    function int timeout_earliest(int p, read_record r);
      return r.alloc_low + (cfg[p].timeout_ticks() - 1) * cfg[p].tick_cycles();
    endfunction

    // Whether the tracker may end the read before it handles a completion that arrives now
    function bit may_end_now(int p, read_record r, int now);
      return now + 16 >= timeout_earliest(p, r) || r.flr_edge >= 0 || r.end_required;
    endfunction

    function void on_host_rx(int p, word_t w, int now);
      down_item item = new();
      if (trace[p])
        $display("TRACE %0d host%0d_rx %s", now, p, hex(w));
      item.rx_edge = now;
      item.received = w;
      if (type_of(w) == TYPE_COMPLETION) begin
        host_completion(p, item);
        return;
      end
      item.function_index = cfg[p].host_request_function(w);
      request_options(p, item, cfg[p]);
      if (next_cfg[p] != null)
        request_options(p, item, next_cfg[p]);
      if (between_cfg[p] != null)
        request_options(p, item, between_cfg[p]);
      down[p].push_back(item);
    endfunction

    // A completion that the tracker surely drops
    function void drop_completion(int p, down_item item);
      dropped[p]++;
      drops_seen++;
      if (!has_payload(item.received))
        return;
      item.discard_known = 1;
      item.discard_form = dropped_completion(item.received, p);
      down[p].push_back(item);
    endfunction

    function void host_completion(int p, down_item item);
      word_t w = item.received;
      int tag = int'(w[79:72]);
      bit [15:0] rid = w[95:80];
      tracker_entry e;
      read_record r;
      word_t header;
      if (tag >= tracker_entries) begin
        drop_completion(p, item);
        return;
      end
      e = entries[p][tag];
      if (e.state == ENTRY_FREE) begin
        drop_completion(p, item);
        return;
      end
      // a last completion ends the quarantine whatever its requester ID, an earlier part leaves it
      if (e.state == ENTRY_QUARANTINE) begin
        drop_completion(p, item);
        if (completion_is_last(w))
          e.state = ENTRY_FREE;
        return;
      end
      r = e.read;
      if (rid != r.rid) begin
        drop_completion(p, item);
        return;
      end
      item.is_completion = 1;
      item.read = r;
      item.function_index = r.function_index;
      item.last = completion_is_last(w);
      header = w;
      header[79:72] = r.qm_tag;
      item.options.push_back(qm_word(header[127:0], KIND_COMPLETION, p, r.function_index, 2'd0, STATUS_OK, 0, item.last));
      if (may_end_now(p, r, item.rx_edge)) begin
        item.racing = 1;
        r.racing_items++;
        if (has_payload(w)) begin
          item.discard_known = 1;
          item.discard_form = dropped_completion(w, p);
        end else begin
          item.droppable = 1;
        end
      end else if (item.last) begin
        r.open = 0;
        e.state = ENTRY_FREE;
      end
      down[p].push_back(item);
    endfunction

    function void resolve_down(int p, down_item item, bit delivered, int now);
      read_record r = item.read;
      tracker_entry e;
      if (!item.is_completion)
        return;
      e = entries[p][r.entry];
      if (item.racing) begin
        r.racing_items--;
        if (delivered)
          races_delivered++;
        else
          races_dropped++;
      end
      if (delivered) begin
        if (item.racing && item.last) begin
          if (!r.open)
            bench_log::fail($sformatf("port %0d QM tag %02h: completion delivered after its read ended", p, r.qm_tag));
          r.open = 0;
          if (r.detached)
            forget_detached(p, r);
          else if (e.read == r && e.state == ENTRY_BUSY)
            e.state = ENTRY_FREE;
        end
        return;
      end
      dropped[p]++;
      if (r.open) begin
        r.end_required = 1;
        if (item.last)
          r.quarantine_hit = 1;
      end else if (!r.detached && e.read == r && e.state == ENTRY_QUARANTINE && item.last) begin
        e.state = ENTRY_FREE;
      end
    endfunction

    function void forget_detached(int p, read_record r);
      for (int i = 0; i < detached[p].size(); i++)
        if (detached[p][i] == r) begin
          detached[p].delete(i);
          return;
        end
    endfunction

    function string expected_text(down_item item);
      if (item.options.size() > 0)
        return hex(item.options[0]);
      if (item.discard_known)
        return {hex(item.discard_form), " (dropped, with payload)"};
      return "nothing";
    endfunction

    function bit down_matches(down_item item, word_t masked);
      if (item.discard_known && item.discard_form == masked)
        return 1;
      foreach (item.options[i])
        if (item.options[i] == masked)
          return 1;
      return 0;
    endfunction

    function void down_observed(int p, word_t w, int first_seen, int now);
      word_t masked = w & ~CREDIT_MASK;
      while (down[p].size() > 0) begin
        down_item item = down[p][0];
        bit matched = 0;
        bit discarded = 0;
        foreach (item.options[i])
          if (item.options[i] == masked)
            matched = 1;
        if (!matched && item.discard_known && item.discard_form == masked) begin
          matched = 1;
          discarded = 1;
        end
        if (matched) begin
          void'(down[p].pop_front());
          if (discarded)
            discards_seen++;
          resolve_down(p, item, !discarded, now);
          if (first_seen - item.rx_edge > max_latency)
            max_latency = first_seen - item.rx_edge;
          latency_samples++;
          words_checked++;
          status_seen[status_of(w)]++;
          if (status_of(w) == STATUS_FENCED && function_of(w)[5:0] != 6'd0)
            fenced_vf_seen[p]++;
          return;
        end
        if (item.droppable) begin
          void'(down[p].pop_front());
          resolve_down(p, item, 0, now);
          continue;
        end
        bench_log::fail($sformatf("port %0d qm_out word %s, expected %s (host word %s from edge %0d)",
                                  p, hex(masked), expected_text(item), hex(item.received), item.rx_edge));
        resync_down(p, masked);
        return;
      end
      bench_log::fail($sformatf("port %0d qm_out word %s with no host word pending", p, hex(masked)));
    endfunction

    // After a mismatch: if a later pending word matches, the ones before it count as lost
    function void resync_down(int p, word_t masked);
      for (int i = 1; i < down[p].size(); i++)
        if (down_matches(down[p][i], masked)) begin
          bench_log::note($sformatf("port %0d qm_out resumes at the host word of edge %0d", p, down[p][i].rx_edge));
          for (int k = 0; k <= i; k++)
            void'(down[p].pop_front());
          return;
        end
    endfunction

    // Upstream

    function void add_up_option(up_item item, upstream_t option);
      foreach (item.options[i])
        if (item.options[i].accepted == option.accepted && item.options[i].status == option.status
            && item.options[i].host == option.host && item.options[i].error == option.error)
          return;
      item.options.push_back(option);
    endfunction

    function void up_flags(up_item item);
      bit any_host = 0;
      bit any_error = 0;
      foreach (item.options[i]) begin
        if (item.options[i].to_host)
          any_host = 1;
        if (!item.options[i].accepted)
          any_error = 1;
      end
      item.host_done = item.host_seen || !any_host;
      item.error_done = item.error_seen || !any_error;
    endfunction

    function void up_options(int p, up_item item, port_config c);
      bit [7:0] f = function_of(item.received);
      bit [2:0] kind = kind_of(item.received);
      bit fenced = (kind == KIND_REQUEST || kind == KIND_MSIX) && c.fence[f];
      if (!c.upstream_known(item.received))
        bench_log::fail($sformatf("bench: port %0d QM word to function %02h whose tables were never written", p, f));
      add_up_option(item, c.qm_input(item.received, fenced));
    endfunction

    function void on_qm_in(word_t w, int now);
      int p = port_of(w);
      up_item item = new();
      if (trace[p])
        $display("TRACE %0d qm_in %s", now, hex(w));
      item.in_edge = now;
      item.received = w;
      up_options(p, item, cfg[p]);
      if (next_cfg[p] != null)
        up_options(p, item, next_cfg[p]);
      up_flags(item);
      up[p].push_back(item);
    endfunction

    function void mark_processed(int p, int index);
      for (int i = 0; i <= index; i++)
        up[p][i].processed = 1;
    endfunction

    function void retire_up(int p);
      for (int i = up[p].size() - 1; i >= 0; i--)
        if (up[p][i].host_done && up[p][i].error_done)
          up[p].delete(i);
    endfunction

    function bit host_matches(upstream_t option, word_t w);
      word_t seen = w;
      if (!option.to_host)
        return 0;
      if (option.accepted && option.is_read)
        seen[47:40] = 8'd0;
      return seen == option.host;
    endfunction

    function void on_host_tx(int p, word_t w, int first_seen, int now);
      if (trace[p])
        $display("TRACE %0d host%0d_tx %s first %0d", now, p, hex(w), first_seen);
      for (int i = 0; i < up[p].size(); i++) begin
        up_item item = up[p][i];
        upstream_t kept[$];
        bit no_host = 0;
        if (item.host_done)
          continue;
        foreach (item.options[j])
          if (host_matches(item.options[j], w))
            kept.push_back(item.options[j]);
        if (kept.size() > 0) begin
          item.options = kept;
          item.host_seen = 1;
          up_flags(item);
          mark_processed(p, i);
          words_checked++;
          if (kept[0].accepted && kept[0].is_read)
            allocate(p, item, int'(w[47:40]), first_seen);
          retire_up(p);
          return;
        end
        foreach (item.options[j])
          if (!item.options[j].to_host) begin
            kept.push_back(item.options[j]);
            no_host = 1;
          end
        if (no_host) begin
          item.options = kept;
          up_flags(item);
          continue;
        end
        bench_log::fail($sformatf("port %0d host_tx word %s, expected %s (QM word %s from edge %0d)",
                                  p, hex(w), hex(item.options[0].host), hex(item.received), item.in_edge));
        resync_up(p, w);
        return;
      end
      bench_log::fail($sformatf("port %0d host_tx word %s with no QM word pending", p, hex(w)));
      resync_up(p, w);
    endfunction

    // After a mismatch: a word that is some pending QM word, as predicted or forwarded with the
    // discard flag, consumes that word's host part, so that one fault is reported once
    function void resync_up(int p, word_t w);
      for (int i = 0; i < up[p].size(); i++) begin
        up_item item = up[p][i];
        bit found = host_word(item.received[127:0], 1) == w;
        foreach (item.options[j])
          if (host_matches(item.options[j], w))
            found = 1;
        if (found) begin
          bench_log::note($sformatf("port %0d host_tx word taken as the answer to the QM word of edge %0d", p, item.in_edge));
          item.host_seen = 1;
          up_flags(item);
          retire_up(p);
          return;
        end
      end
    endfunction

    function void up_error(int p, word_t w, int now);
      word_t masked = w & ~CREDIT_MASK;
      for (int i = 0; i < up[p].size(); i++) begin
        up_item item = up[p][i];
        upstream_t kept[$];
        if (item.error_done)
          continue;
        foreach (item.options[j])
          if (!item.options[j].accepted && item.options[j].error == masked)
            kept.push_back(item.options[j]);
        if (kept.size() > 0) begin
          item.options = kept;
          item.error_seen = 1;
          up_flags(item);
          mark_processed(p, i);
          words_checked++;
          retire_up(p);
          return;
        end
      end
      bench_log::fail($sformatf("port %0d unexpected ERROR %s", p, hex(masked)));
    endfunction

    // Tracker

    // A read may have ended, and its entry left the quarantine, by the time the entry is given again
    function bit may_be_free(int p, read_record r, int now);
      int ended = timeout_earliest(p, r);
      if (r.flr_edge >= 0 && r.flr_edge < ended)
        ended = r.flr_edge;
      return r.racing_items > 0 || now >= ended + (cfg[p].quarantine_ticks() - 1) * cfg[p].tick_cycles();
    endfunction

    function void allocate(int p, up_item item, int tag, int first_seen);
      tracker_entry e;
      read_record r = new();
      if (tag >= tracker_entries) begin
        bench_log::fail($sformatf("port %0d read got tag %0d, beyond the entries", p, tag));
        return;
      end
      e = entries[p][tag];
      if (e.state == ENTRY_BUSY) begin
        if (!may_be_free(p, e.read, first_seen))
          bench_log::fail($sformatf("port %0d read got tag %0d, whose entry is busy", p, tag));
        e.read.detached = 1;
        detached[p].push_back(e.read);
      end else if (e.state == ENTRY_QUARANTINE && first_seen < e.quarantine_low) begin
        bench_log::fail($sformatf("port %0d read got tag %0d during the entry's quarantine", p, tag));
      end
      r.entry = tag;
      r.rid = item.options[0].host[63:48];
      r.qm_tag = item.received[47:40];
      r.function_index = function_of(item.received);
      r.alloc_low = item.in_edge;
      r.alloc_high = first_seen;
      // A read that passed a fence cleared while the FLR runs may be discarded by the scan, or stay
      // busy when it took its entry in the scan's last cycle
      if (flr[p].active && covers(flr[p].target, r.function_index)) begin
        r.flr_edge = flr[p].cutoff_edge;
        r.after_clear = !cfg[p].fence[r.function_index]
                        || (next_cfg[p] != null && !next_cfg[p].fence[r.function_index]);
      end
      e.state = ENTRY_BUSY;
      e.read = r;
      if (item.early_end != 3'd0) begin
        r.open = 0;
        enter_quarantine(p, e, end_low(p, r, item.early_end), item.early_edge);
      end
    endfunction

    // The read ended no earlier than its cause allows and no later than its header was seen
    function void enter_quarantine(int p, tracker_entry e, int end_low, int seen);
      e.state = e.read.quarantine_hit ? ENTRY_FREE : ENTRY_QUARANTINE;
      e.quarantine_low = end_low + (cfg[p].quarantine_ticks() - 1) * cfg[p].tick_cycles();
      e.quarantine_high = seen + cfg[p].quarantine_ticks() * cfg[p].tick_cycles() + 16;
    endfunction

    function int end_low(int p, read_record r, bit [2:0] status);
      if (status == STATUS_TIMEOUT)
        return timeout_earliest(p, r);
      return r.flr_edge;
    endfunction

    function bit names(read_record r, bit [15:0] rid, bit [7:0] tag, bit [7:0] f);
      return r.open && r.rid == rid && r.qm_tag == tag && r.function_index == f;
    endfunction

    function void tracker_end(int p, word_t w, int first_seen, int now);
      word_t masked = w & ~CREDIT_MASK;
      bit [2:0] status = status_of(w);
      bit [15:0] rid = w[95:80];
      bit [7:0] tag = w[79:72];
      bit [7:0] f = function_of(w);
      read_record r = null;
      word_t expected = qm_word(tracker_error_header(rid, tag), KIND_ERROR, p, f, 2'd0, status, 0, 1);
      if (masked != expected)
        bench_log::fail($sformatf("port %0d tracker header %s, expected %s", p, hex(masked), hex(expected)));
      for (int k = 0; k < tracker_entries; k++)
        if (entries[p][k].state == ENTRY_BUSY && names(entries[p][k].read, rid, tag, f))
          r = entries[p][k].read;
      for (int i = 0; i < detached[p].size(); i++)
        if (names(detached[p][i], rid, tag, f))
          r = detached[p][i];
      if (r == null) begin
        unseen_end(p, status, rid, tag, f, first_seen);
        return;
      end
      if (status == STATUS_TIMEOUT && first_seen < timeout_earliest(p, r))
        bench_log::fail($sformatf("port %0d QM tag %02h timed out at edge %0d, before edge %0d",
                                  p, tag, first_seen, timeout_earliest(p, r)));
      if (status == STATUS_FLR_DISCARD && r.flr_edge < 0)
        bench_log::fail($sformatf("port %0d QM tag %02h discarded with no FLR of its function", p, tag));
      for (int i = 0; i < down[p].size(); i++)
        if (down[p][i].is_completion && down[p][i].read == r && !down[p][i].racing)
          bench_log::fail($sformatf("port %0d QM tag %02h ended ahead of its completion from edge %0d",
                                    p, tag, down[p][i].rx_edge));
      r.open = 0;
      for (int i = 0; i < down[p].size(); i++)
        if (down[p][i].read == r && down[p][i].racing)
          down[p][i].options.delete();
      if (r.detached)
        forget_detached(p, r);
      else
        enter_quarantine(p, entries[p][r.entry], end_low(p, r, status), first_seen);
    endfunction

    // The end of a read that the block allocated but that has not yet reached the host
    function void unseen_end(int p, bit [2:0] status, bit [15:0] rid, bit [7:0] tag, bit [7:0] f, int first_seen);
      for (int i = 0; i < up[p].size(); i++) begin
        up_item item = up[p][i];
        bit found = 0;
        if (item.host_done || item.early_end != 0 || item.received[47:40] != tag || function_of(item.received) != f)
          continue;
        foreach (item.options[j])
          if (item.options[j].accepted && item.options[j].is_read && item.options[j].host[63:48] == rid)
            found = 1;
        if (!found)
          continue;
        item.early_end = status;
        item.early_edge = first_seen;
        item.processed = 1;
        if (status == STATUS_TIMEOUT && first_seen < item.in_edge + (cfg[p].timeout_ticks() - 1) * cfg[p].tick_cycles())
          bench_log::fail($sformatf("port %0d QM tag %02h timed out early", p, tag));
        if (status == STATUS_FLR_DISCARD && !(flr[p].active && covers(flr[p].target, f)))
          bench_log::fail($sformatf("port %0d QM tag %02h discarded with no FLR of its function", p, tag));
        return;
      end
      bench_log::fail($sformatf("port %0d %s header for QM tag %02h, which has no read outstanding", p,
                                status == STATUS_TIMEOUT ? "TIMEOUT" : "FLR_DISCARD", tag));
    endfunction

    function void open_reads(int p, ref read_record list[$]);
      list = detached[p];
      for (int k = 0; k < tracker_entries; k++)
        if (entries[p][k].state == ENTRY_BUSY && entries[p][k].read.open)
          list.push_back(entries[p][k].read);
    endfunction

    // Periodic work: quarantines that must have ended, reads that must have timed out
    function void tick(int now);
      for (int p = 0; p < PORTS; p++) begin
        read_record list[$];
        for (int k = 0; k < tracker_entries; k++)
          if (entries[p][k].state == ENTRY_QUARANTINE && now > entries[p][k].quarantine_high)
            entries[p][k].state = ENTRY_FREE;
        open_reads(p, list);
        foreach (list[i]) begin
          read_record r = list[i];
          if (!r.late_reported && r.racing_items == 0 && r.flr_edge < 0
              && now > r.alloc_high + cfg[p].timeout_ticks() * cfg[p].tick_cycles() + TIMEOUT_LATE) begin
            bench_log::fail($sformatf("port %0d QM tag %02h (entry %0d) has no final header long after its timeout",
                                      p, r.qm_tag, r.entry));
            r.late_reported = 1;
          end
        end
      end
    endfunction

    // Entries that cannot be free yet, for the QM's tag credit bound
    function int occupied(int p, int now);
      int count = 0;
      for (int k = 0; k < tracker_entries; k++) begin
        tracker_entry e = entries[p][k];
        if (e.state == ENTRY_BUSY && e.read.racing_items == 0 && !e.read.end_required
            && now + 16 < timeout_earliest(p, e.read) && e.read.flr_edge < 0)
          count++;
        if (e.state == ENTRY_QUARANTINE && now < e.quarantine_low)
          if (e.read == null)
            count++;
          else if (e.read.racing_items == 0)
            count++;
      end
      for (int i = 0; i < up[p].size(); i++) begin
        bit all_reads = up[p][i].options.size() > 0 && !up[p][i].host_done && up[p][i].early_end == 0;
        for (int j = 0; j < up[p][i].options.size(); j++)
          if (!(up[p][i].options[j].accepted && up[p][i].options[j].is_read))
            all_reads = 0;
        if (all_reads)
          count++;
      end
      return count;
    endfunction

    function void check_tag_credits(int p, int qm_credits, int now);
      int busy = occupied(p, now);
      if (qm_credits + busy > tracker_entries)
        bench_log::fail($sformatf("port %0d: QM holds %0d tag credits while %0d entries are still in use", p, qm_credits, busy));
    endfunction

    // FLR

    function int covered_busy(int p);
      read_record list[$];
      int count = 0;
      open_reads(p, list);
      foreach (list[i])
        if (covers(flr[p].target, list[i].function_index))
          count++;
      return count;
    endfunction

    function void flr_done(int p, word_t w, int now);
      word_t masked = w & ~CREDIT_MASK;
      header_t header = '0;
      word_t expected;
      if (!flr[p].active) begin
        bench_log::fail($sformatf("port %0d FLR_DONE %s with no FLR", p, hex(masked)));
        return;
      end
      header[0] = flr[p].target[5:0] == 6'd0;
      expected = qm_word(header, KIND_FLR_DONE, p, flr[p].target, 2'd0, STATUS_OK, 0, 0);
      if (masked != expected)
        bench_log::fail($sformatf("port %0d FLR_DONE %s, expected %s", p, hex(masked), hex(expected)));
      begin
        read_record list[$];
        open_reads(p, list);
        foreach (list[i])
          if (covers(flr[p].target, list[i].function_index)) begin
            if (!list[i].after_clear)
              bench_log::fail($sformatf("port %0d FLR_DONE before the final header of QM tag %02h (function %02h)",
                                        p, list[i].qm_tag, list[i].function_index));
            list[i].flr_edge = -1;
          end
      end
      for (int i = 0; i < down[p].size(); i++)
        if (down[p][i].rx_edge < flr[p].cutoff_edge && down[p][i].function_index >= 0
            && covers(flr[p].target, 8'(down[p][i].function_index)) && !down[p][i].droppable)
          bench_log::fail($sformatf("port %0d FLR_DONE before the host word of edge %0d", p, down[p][i].rx_edge));
      for (int i = 0; i < up[p].size(); i++) begin
        up_item item = up[p][i];
        upstream_t kept[$];
        if (item.host_done || item.early_end != 0 || !covers(flr[p].target, function_of(item.received))
            || !cfg[p].fence[function_of(item.received)])
          continue;
        foreach (item.options[j])
          if (!(item.options[j].accepted && item.options[j].is_read))
            kept.push_back(item.options[j]);
        if (kept.size() == 0)
          bench_log::fail($sformatf("port %0d QM read %s neither discarded nor fenced by FLR_DONE", p, hex(item.received)));
        else
          item.options = kept;
        up_flags(item);
      end
      flr[p].active = 0;
      flr[p].done_count++;
      flr[p].done_edge = now;
    endfunction

    // qm_out

    function void on_qm_out(word_t w, int first_seen, int now);
      bit [2:0] kind = kind_of(w);
      int p = port_of(w);
      if (trace[p])
        $display("TRACE %0d qm_out %s first %0d", now, hex(w), first_seen);
      if (w[159:157] != 3'd0)
        bench_log::fail($sformatf("qm_out reserved sideband bits set: %s", hex(w)));
      case (kind)
        KIND_CREDIT: begin
          if (w[127:0] != '0 || w[147:134] != '0 || w[SB_FINAL])
            bench_log::fail($sformatf("CREDIT word carries more than credits: %s", hex(w)));
          if (!w[SB_FIFO_CREDIT] && !w[SB_TAG_CREDIT])
            bench_log::fail($sformatf("CREDIT word without a credit: %s", hex(w)));
        end
        KIND_REQUEST, KIND_COMPLETION: begin
          last_down[p] = w & ~CREDIT_MASK;
          down_observed(p, w, first_seen, now);
        end
        KIND_ERROR: begin
          own_headers_seen[status_of(w)]++;
          own_header_edge[p] = first_seen;
          if (status_of(w) == STATUS_TIMEOUT || status_of(w) == STATUS_FLR_DISCARD)
            tracker_end(p, w, first_seen, now);
          else
            up_error(p, w, now);
        end
        KIND_FLR_DONE:
          flr_done(p, w, now);
        default:
          bench_log::fail($sformatf("qm_out word of kind %0d: %s", kind, hex(w)));
      endcase
    endfunction

    // Register ring

    function void widen(int p);
      for (int i = 0; i < down[p].size(); i++)
        if (!down[p][i].is_completion && !down[p][i].discard_known) begin
          request_options(p, down[p][i], next_cfg[p]);
          if (between_cfg[p] != null)
            request_options(p, down[p][i], between_cfg[p]);
        end
      for (int i = 0; i < up[p].size(); i++)
        if (!up[p][i].processed) begin
          up_options(p, up[p][i], next_cfg[p]);
          up_flags(up[p][i]);
        end
    endfunction

    // Fewer than 20 words fit between a partition's own queue and qm_out, so with 20 discards
    // still unseen the engine cannot have sent FLR_DONE yet
    function bit flr_busy_known(int p, output bit busy);
      busy = flr[p].active;
      if (!flr[p].active)
        return 1;
      return covered_busy(p) >= 20;
    endfunction

    function ring_expect ring_begin(bit write, bit [23:0] address, bit [31:0] wdata, int now);
      ring_expect r = new();
      decoded_t d = decode(address);
      r.write = write;
      r.address = address;
      r.wdata = wdata;
      r.kind = d.kind;
      r.begin_edge = now;
      r.error = 0;
      r.data = '0;
      r.data_known = !write;
      if (address[RING_TOP]) begin
        r.error = write || address[22:2] != '0;
        r.data = BLOCK_ID;
        return r;
      end
      for (int p = 0; p < PORTS; p++)
        r.ports[p] = address[RING_BROADCAST] || p == int'(address[21:19]);
      if (d.kind == REG_NONE || (write && read_only(d.kind)) || (!write && address[RING_BROADCAST])) begin
        r.error = 1;
        r.data_known = 0;
        return r;
      end
      if (!write) begin
        int p = int'(address[21:19]);
        bit known;
        case (d.kind)
          REG_FLR: begin
            bit busy;
            r.data_known = flr_busy_known(p, busy);
            r.data = {31'd0, busy};
          end
          REG_DROPPED: r.data = (dropped[p] > 16'hFFFF) ? 32'hFFFF : 32'(dropped[p]);
          REG_BUSY: begin
            int busy_count = 0;
            int quarantine_count = 0;
            for (int k = 0; k < tracker_entries; k++) begin
              if (entries[p][k].state == ENTRY_BUSY)
                busy_count++;
              if (entries[p][k].state == ENTRY_QUARANTINE)
                quarantine_count++;
            end
            r.data = {18'd0, 2'd0, 6'(quarantine_count), 2'd0, 6'(busy_count)};
          end
          REG_FENCE_CLEAR: r.data = 32'd0;
          default: begin
            r.data = read_value(cfg[p], d, known);
            r.data_known = known;
          end
        endcase
        return r;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (!r.ports[p])
          continue;
        if (d.kind == REG_FLR) begin
          bit busy;
          if (!flr_busy_known(p, busy))
            bench_log::fail($sformatf("bench: FLR write to port %0d while the engine may or may not be busy", p));
          if (busy) begin
            r.error = 1;
            continue;
          end
          flr[p].active = 1;
          flr[p].target = wdata[7:0];
          flr[p].cutoff_edge = now + 1;
          begin
            read_record list[$];
            open_reads(p, list);
            foreach (list[i])
              if (covers(wdata[7:0], list[i].function_index) && list[i].flr_edge < 0)
                list[i].flr_edge = now + 1;
          end
        end
        next_cfg[p] = cfg[p].copy();
        case (d.kind)
          // A PF FLR sets the fences a cycle before it clears VF Enable, so a VF header that meets
          // the write may also see the fences set with its VF still decoded.
          REG_FLR: begin
            for (int f = 0; f < FUNCTIONS; f++)
              if (covers(wdata[7:0], 8'(f)))
                next_cfg[p].fence[f] = 1;
            if (wdata[5:0] == 6'd0) begin
              between_cfg[p] = next_cfg[p].copy();
              next_cfg[p].vf_enable[wdata[7:6]] = 0;
            end
          end
          REG_FENCE_CLEAR: begin
            for (int f = 0; f < FUNCTIONS; f++)
              if (covers(wdata[7:0], 8'(f)))
                next_cfg[p].fence[f] = 0;
          end
          REG_DROPPED: r.clears_dropped = 1;
          default: apply_write(next_cfg[p], d, wdata);
        endcase
        widen(p);
      end
      return r;
    endfunction

    function void ring_end(ring_expect r, bit error, bit [31:0] rdata, int now);
      string what = $sformatf("ring %s %06h", r.write ? "write" : "read", r.address);
      if (r.error_known && error != r.error)
        bench_log::fail($sformatf("%s: error %0d, expected %0d", what, error, r.error));
      if (!error && !r.write && r.data_known && rdata != r.data)
        bench_log::fail($sformatf("%s: data %08h, expected %08h", what, rdata, r.data));
      if (!error && r.write && rdata != 0)
        bench_log::fail($sformatf("%s: write returned data %08h", what, rdata));
      if (!r.write)
        return;
      for (int p = 0; p < PORTS; p++) begin
        if (!r.ports[p] || next_cfg[p] == null)
          continue;
        if (!error) begin
          cfg[p] = next_cfg[p];
          if (r.clears_dropped)
            dropped[p] = 0;
          if (r.kind == REG_TICK)
            tick_written[p] = 1;
          if (r.kind == REG_QUARANTINE)
            quarantine_written[p] = 1;
          if (tick_written[p] && quarantine_written[p] && !ticks_enabled[p])
            reset_quarantine_timed(p, r.begin_edge, now);
        end
        next_cfg[p] = null;
        between_cfg[p] = null;
      end
    endfunction

    // A write that a ring reset cut off may or may not have taken effect
    function void ring_lost(ring_expect r);
      decoded_t d = decode(r.address);
      for (int p = 0; p < PORTS; p++) begin
        if (!r.write || !r.ports[p] || next_cfg[p] == null)
          continue;
        if (d.kind == REG_TABLE && d.high) begin
          if (d.unit == UNIT_TABLE_D)
            cfg[p].d_known[d.index] = 0;
          else if (d.unit == UNIT_TABLE_U)
            cfg[p].u_known[d.index] = 0;
          else
            cfg[p].window_known[d.index] = 0;
        end else if (d.kind == REG_REMAP) begin
          cfg[p].remap_known[d.index] = 0;
        end else if (d.kind != REG_TABLE) begin
          bench_log::fail("bench: a ring reset cut off a register write whose effect the bench cannot follow");
        end
        next_cfg[p] = null;
        between_cfg[p] = null;
      end
    endfunction

    // A table or remap write that a core reset interrupted may or may not have taken effect. Other
    // registers return to their reset values either way.
    function void reset_cut(ring_expect r);
      decoded_t d = decode(r.address);
      if (!r.write || r.address[RING_TOP])
        return;
      for (int p = 0; p < PORTS; p++) begin
        if (!r.ports[p])
          continue;
        if (d.kind == REG_TABLE && d.high) begin
          if (d.unit == UNIT_TABLE_D)
            cfg[p].d_known[d.index] = 0;
          else if (d.unit == UNIT_TABLE_U)
            cfg[p].u_known[d.index] = 0;
          else
            cfg[p].window_known[d.index] = 0;
        end else if (d.kind == REG_REMAP) begin
          cfg[p].remap_known[d.index] = 0;
        end
      end
    endfunction

    // End of a run

    function int pending_words();
      int count = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < down[p].size(); i++)
          if ((down[p][i].options.size() > 0 || down[p][i].discard_known) && !down[p][i].droppable)
            count++;
        count += up[p].size();
      end
      return count;
    endfunction

    function void settle(int now);
      for (int p = 0; p < PORTS; p++)
        while (down[p].size() > 0 && down[p][0].droppable) begin
          resolve_down(p, down[p][0], 0, now);
          void'(down[p].pop_front());
        end
    endfunction

    function void final_check();
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < down[p].size(); i++)
          bench_log::fail($sformatf("port %0d host word %s of edge %0d never reached qm_out",
                                    p, hex(down[p][i].received), down[p][i].rx_edge));
        for (int i = 0; i < up[p].size(); i++)
          bench_log::fail($sformatf("port %0d QM word %s of edge %0d never fully answered (host %0d, error %0d)",
                                    p, hex(up[p][i].received), up[p][i].in_edge, up[p][i].host_done, up[p][i].error_done));
        for (int k = 0; k < tracker_entries; k++)
          if (entries[p][k].state == ENTRY_BUSY && entries[p][k].read.open)
            bench_log::fail($sformatf("port %0d entry %0d still holds a read at the end", p, k));
        for (int i = 0; i < detached[p].size(); i++)
          bench_log::fail($sformatf("port %0d QM tag %02h never got its final header", p, detached[p][i].qm_tag));
        if (flr[p].active)
          bench_log::fail($sformatf("port %0d FLR never sent FLR_DONE", p));
      end
    endfunction
  endclass

endpackage
