// Reference model of Solwezi-HPM: field layout, registers, classification and device request checks
package hpm_ref_model;

  localparam int PORTS = 8;
  localparam int FUNCTIONS = 256;
  localparam int VECTORS = 512;
  localparam int MAX_ENTRIES = 48;
  localparam int FIFO_SLOTS = 8;

  typedef bit [159:0] word_t;
  typedef bit [127:0] header_t;

  // sideband bit positions in the 160-bit word
  localparam int SB_KIND = 128;
  localparam int SB_PORT = 131;
  localparam int SB_FUNCTION = 134;
  localparam int SB_BAR = 142;
  localparam int SB_STATUS = 144;
  localparam int SB_DISCARD = 147;
  localparam int SB_FIFO_CREDIT = 148;
  localparam int SB_FIFO_PORT = 149;
  localparam int SB_TAG_CREDIT = 152;
  localparam int SB_TAG_PORT = 153;
  localparam int SB_FINAL = 156;
  localparam int SB_RESERVED = 157;
  localparam int HOST_DISCARD = 159;

  // credit fields are checked apart from the word they ride on
  localparam word_t CREDIT_MASK = word_t'(8'hFF) << SB_FIFO_CREDIT;

  localparam bit [2:0] KIND_CREDIT = 3'd0;
  localparam bit [2:0] KIND_REQUEST = 3'd1;
  localparam bit [2:0] KIND_COMPLETION = 3'd2;
  localparam bit [2:0] KIND_ERROR = 3'd3;
  localparam bit [2:0] KIND_FLR_DONE = 3'd4;
  localparam bit [2:0] KIND_MSIX = 3'd3;

  localparam bit [2:0] STATUS_OK = 3'd0;
  localparam bit [2:0] STATUS_UNMATCHED = 3'd1;
  localparam bit [2:0] STATUS_DISABLED = 3'd2;
  localparam bit [2:0] STATUS_WINDOW = 3'd3;
  localparam bit [2:0] STATUS_FENCED = 3'd4;
  localparam bit [2:0] STATUS_NO_ENTRY = 3'd5;
  localparam bit [2:0] STATUS_TIMEOUT = 3'd6;
  localparam bit [2:0] STATUS_FLR_DISCARD = 3'd7;

  localparam bit [4:0] TYPE_MEMORY = 5'b00000;
  localparam bit [4:0] TYPE_CONFIG0 = 5'b00100;
  localparam bit [4:0] TYPE_MESSAGE_ID = 5'b10010;
  localparam bit [4:0] TYPE_COMPLETION = 5'b01010;

  // ring address fields
  localparam int RING_TOP = 23;
  localparam int RING_BROADCAST = 22;
  localparam bit [31:0] BLOCK_ID = 32'h4850_4D01;

  localparam int UNIT_CLASSIFIER = 0;
  localparam int UNIT_TABLE_D = 1;
  localparam int UNIT_TABLE_U = 2;
  localparam int UNIT_WINDOW = 3;
  localparam int UNIT_REMAP = 4;
  localparam int UNIT_FLR = 5;
  localparam int UNIT_TRACKER = 6;

  // field access

  function automatic bit [31:0] dw(word_t w, int k);
    return w[32*k +: 32];
  endfunction

  function automatic word_t with_dw(word_t w, int k, bit [31:0] value);
    word_t result = w;
    result[32*k +: 32] = value;
    return result;
  endfunction

  function automatic bit [2:0] fmt_of(word_t w);
    return w[31:29];
  endfunction

  function automatic bit [4:0] type_of(word_t w);
    return w[28:24];
  endfunction

  function automatic int length_of(word_t w);
    return (w[9:0] == 10'd0) ? 1024 : int'(w[9:0]);
  endfunction

  function automatic bit has_payload(word_t w);
    return w[30];
  endfunction

  function automatic bit is_four_dw(word_t w);
    return w[29];
  endfunction

  function automatic bit is_memory_read(word_t w);
    return type_of(w) == TYPE_MEMORY && w[31:30] == 2'b00;
  endfunction

  function automatic bit is_memory_write(word_t w);
    return type_of(w) == TYPE_MEMORY && w[31:30] == 2'b01;
  endfunction

  function automatic bit [63:0] address_of(word_t w);
    if (is_four_dw(w))
      return {dw(w, 2), dw(w, 3)[31:2], 2'b00};
    return {32'd0, dw(w, 2)[31:2], 2'b00};
  endfunction

  function automatic bit [2:0] kind_of(word_t w);
    return w[SB_KIND +: 3];
  endfunction

  function automatic int port_of(word_t w);
    return int'(w[SB_PORT +: 3]);
  endfunction

  function automatic bit [7:0] function_of(word_t w);
    return w[SB_FUNCTION +: 8];
  endfunction

  function automatic bit [2:0] status_of(word_t w);
    return w[SB_STATUS +: 3];
  endfunction

  // Words towards the QM
  function automatic word_t qm_word(header_t header, bit [2:0] kind, int port, bit [7:0] function_index,
                                    bit [1:0] bar, bit [2:0] status, bit discard, bit final_flag);
    word_t w = '0;
    w[127:0] = header;
    w[SB_KIND +: 3] = kind;
    w[SB_PORT +: 3] = 3'(port);
    w[SB_FUNCTION +: 8] = function_index;
    w[SB_BAR +: 2] = bar;
    w[SB_STATUS +: 3] = status;
    w[SB_DISCARD] = discard;
    w[SB_FINAL] = final_flag;
    return w;
  endfunction

  // Words towards a host
  function automatic word_t host_word(header_t header, bit discard);
    word_t w = '0;
    w[127:0] = header;
    w[HOST_DISCARD] = discard;
    return w;
  endfunction

  // A completion ends its read when its status is not successful or the byte count fits its length
  function automatic bit completion_is_last(word_t w);
    bit [2:0] completion_status = dw(w, 1)[15:13];
    int byte_count = (dw(w, 1)[11:0] == 12'd0) ? 4096 : int'(dw(w, 1)[11:0]);
    return completion_status != 3'd0 || byte_count <= 4 * length_of(w);
  endfunction

  // A dropped host completion with payload stays in the stream, so that the QM can drop its payload.
  // One without payload leaves the stream.
  function automatic word_t dropped_completion(word_t received, int port);
    return qm_word(received[127:0], KIND_COMPLETION, port, 8'd0, 2'd0, STATUS_UNMATCHED, 1, 0);
  endfunction

  // Error headers of the tracker: completion-shaped, the rest zero
  function automatic header_t tracker_error_header(bit [15:0] routing_id, bit [7:0] qm_tag);
    header_t header = '0;
    header[95:80] = routing_id;
    header[79:72] = qm_tag;
    return header;
  endfunction

  typedef struct {
    bit        matched;
    bit [7:0]  function_index;
    bit [1:0]  bar;
    bit [63:0] offset;
  } match_t;

  typedef struct {
    bit        accepted;
    bit [2:0]  status;
    bit        to_host;
    bit        is_read;
    word_t     host;
    word_t     error;
  } upstream_t;

  // Registers and tables of one partition
  class port_config;
    bit        pf_enable[4];
    bit        vf_enable[4];
    bit [5:0]  num_vfs[4];
    bit [1:0]  stride_log2[4];
    bit [15:0] pf_rid[4];
    bit [15:0] first_vf_offset[4];
    bit [63:0] bar_base[4][4];
    bit [5:0]  bar_size[4][4];

    bit [63:0] d_word[FUNCTIONS];
    bit [63:0] u_word[FUNCTIONS];
    bit [63:0] window[FUNCTIONS];
    bit [31:0] remap[VECTORS];
    bit        d_known[FUNCTIONS];
    bit        u_known[FUNCTIONS];
    bit        window_known[FUNCTIONS];
    bit        remap_known[VECTORS];
    bit [31:0] held_low[4];

    bit        fence[FUNCTIONS];
    bit [15:0] tick;
    bit [3:0]  timeout;
    bit [3:0]  quarantine;

    function new();
      reset_core();
    endfunction

    function port_config copy();
      port_config c = new();
      c.pf_enable = pf_enable;
      c.vf_enable = vf_enable;
      c.num_vfs = num_vfs;
      c.stride_log2 = stride_log2;
      c.pf_rid = pf_rid;
      c.first_vf_offset = first_vf_offset;
      c.bar_base = bar_base;
      c.bar_size = bar_size;
      c.d_word = d_word;
      c.u_word = u_word;
      c.window = window;
      c.remap = remap;
      c.d_known = d_known;
      c.u_known = u_known;
      c.window_known = window_known;
      c.remap_known = remap_known;
      c.held_low = held_low;
      c.fence = fence;
      c.tick = tick;
      c.timeout = timeout;
      c.quarantine = quarantine;
      return c;
    endfunction

    // Core reset: registers to their reset values, tables kept
    function void reset_core();
      for (int pf = 0; pf < 4; pf++) begin
        pf_enable[pf] = 0;
        vf_enable[pf] = 0;
        num_vfs[pf] = 0;
        stride_log2[pf] = 0;
        pf_rid[pf] = 0;
        first_vf_offset[pf] = 0;
        for (int b = 0; b < 4; b++) begin
          bar_base[pf][b] = 0;
          bar_size[pf][b] = 0;
        end
      end
      foreach (fence[f]) fence[f] = 0;
      tick = 16'd64;
      timeout = 4'd15;
      quarantine = 4'd4;
    endfunction

    function int tick_cycles();
      return (tick == 0) ? 1 : int'(tick);
    endfunction

    function int timeout_ticks();
      return (timeout == 0) ? 1 : int'(timeout);
    endfunction

    function int quarantine_ticks();
      return (quarantine == 0) ? 1 : int'(quarantine);
    endfunction

    function bit [15:0] vf_rid(int pf, int n);
      return pf_rid[pf] + first_vf_offset[pf] + 16'((n - 1) << stride_log2[pf]);
    endfunction

    // D word fields
    function bit d_valid(int f);
      return d_word[f][0];
    endfunction

    function bit memory_enable(int f);
      return d_word[f][1];
    endfunction

    function bit [15:0] queue_set(int f);
      return d_word[f][31:16];
    endfunction

    // U word fields
    function bit u_valid(int f);
      return u_word[f][0];
    endfunction

    function bit bus_master_enable(int f);
      return u_word[f][1];
    endfunction

    function bit msix_enable(int f);
      return u_word[f][2];
    endfunction

    function bit window_enable(int f);
      return u_word[f][3];
    endfunction

    function bit [15:0] routing_id(int f);
      return u_word[f][31:16];
    endfunction

    function bit [8:0] vector_base(int f);
      return u_word[f][40:32];
    endfunction

    function bit [9:0] vector_count(int f);
      return u_word[f][57:48];
    endfunction

    // BAR b of a PF: 0 and 1 are its own, 2 and 3 its VF BARs
    function bit bar_matches(int pf, int b, bit [63:0] address, output bit [7:0] function_index,
                             output bit [63:0] offset);
      int s = int'(bar_size[pf][b]);
      bit [63:0] base = bar_base[pf][b];
      function_index = 0;
      offset = 0;
      if (!pf_enable[pf])
        return 0;
      if (b < 2) begin
        if ((address >> s) != (base >> s))
          return 0;
        function_index = 8'(pf << 6);
        offset = address - base;
        return 1;
      end
      if (!vf_enable[pf] || num_vfs[pf] == 0)
        return 0;
      if ((address >> (s + 6)) != (base >> (s + 6)))
        return 0;
      begin
        int n = int'((address >> s) & 64'h3F) + 1;
        if (n > int'(num_vfs[pf]))
          return 0;
        function_index = 8'((pf << 6) | n);
        offset = address - (base + (64'(n - 1) << s));
      end
      return 1;
    endfunction

    function match_t match_memory(bit [63:0] address);
      match_t result = '{default: 0};
      for (int pf = 0; pf < 4; pf++) begin
        for (int b = 0; b < 4; b++) begin
          bit [7:0] function_index;
          bit [63:0] offset;
          if (bar_matches(pf, b, address, function_index, offset)) begin
            result.matched = 1;
            result.function_index = function_index;
            result.bar = 2'(b);
            result.offset = offset;
            return result;
          end
        end
      end
      return result;
    endfunction

    function match_t match_routing_id(bit [15:0] target);
      match_t result = '{default: 0};
      for (int pf = 0; pf < 4; pf++) begin
        if (!pf_enable[pf])
          continue;
        if (pf_rid[pf] == target) begin
          result.matched = 1;
          result.function_index = 8'(pf << 6);
          return result;
        end
        if (vf_enable[pf]) begin
          for (int n = 1; n <= int'(num_vfs[pf]); n++) begin
            if (vf_rid(pf, n) == target) begin
              result.matched = 1;
              result.function_index = 8'((pf << 6) | n);
              return result;
            end
          end
        end
      end
      return result;
    endfunction

    // Host request (not a completion) as it leaves on qm_out
    function word_t host_request(word_t received, int port, bit fenced);
      match_t m = '{default: 0};
      bit [4:0] tlp_type = type_of(received);
      bit memory = tlp_type == TYPE_MEMORY;
      bit [2:0] status;
      word_t header = '0;
      header[127:0] = received[127:0];
      if (memory)
        m = match_memory(address_of(received));
      else if (tlp_type == TYPE_CONFIG0 || tlp_type == TYPE_MESSAGE_ID)
        m = match_routing_id(dw(received, 2)[31:16]);
      if (!m.matched)
        return qm_word(header[127:0], KIND_REQUEST, port, 8'd0, 2'd0, STATUS_UNMATCHED, has_payload(received), 0);
      if (fenced)
        status = STATUS_FENCED;
      else if (!d_valid(m.function_index))
        status = STATUS_UNMATCHED;
      else if (memory && !memory_enable(m.function_index))
        status = STATUS_DISABLED;
      else
        status = STATUS_OK;
      if (status != STATUS_OK)
        return qm_word(header[127:0], KIND_REQUEST, port, m.function_index, m.bar, status, has_payload(received), 0);
      if (memory) begin
        header[29] = 1'b1;
        header = with_dw(header, 2, {queue_set(m.function_index), m.offset[47:32]});
        header = with_dw(header, 3, m.offset[31:0]);
      end else begin
        header[95:80] = queue_set(m.function_index);
      end
      return qm_word(header[127:0], KIND_REQUEST, port, m.function_index, m.bar, STATUS_OK, 0, 0);
    endfunction

    // Function that a host request decodes to, or -1
    function int host_request_function(word_t received);
      match_t m = '{default: 0};
      bit [4:0] tlp_type = type_of(received);
      if (tlp_type == TYPE_MEMORY)
        m = match_memory(address_of(received));
      else if (tlp_type == TYPE_CONFIG0 || tlp_type == TYPE_MESSAGE_ID)
        m = match_routing_id(dw(received, 2)[31:16]);
      return m.matched ? int'(m.function_index) : -1;
    endfunction

    function bit window_passes(int f, word_t w);
      bit [64:0] first = {1'b0, address_of(w)};
      bit [64:0] last = first + 65'(4 * length_of(w)) - 65'd1;
      bit [31:0] base_page = window[f][31:0];
      bit [31:0] limit_page = window[f][63:32];
      if (first >= (65'd1 << 44) || last >= (65'd1 << 44))
        return 0;
      if (!window_enable(f))
        return 1;
      return first[43:12] >= base_page && first[43:12] <= limit_page
          && last[43:12] >= base_page && last[43:12] <= limit_page;
    endfunction

    // A QM word as the upstream pipeline treats it. The host word of an accepted read carries tag 0,
    // since the entry is the block's choice.
    function upstream_t qm_input(word_t received, bit fenced);
      upstream_t result;
      bit [2:0] kind = kind_of(received);
      int port = port_of(received);
      bit [7:0] f = function_of(received);
      header_t header = received[127:0];
      bit [2:0] status = STATUS_OK;
      result.accepted = 0;
      result.to_host = 0;
      result.is_read = 0;
      result.host = '0;
      result.error = '0;
      if (kind == KIND_REQUEST) begin
        bit read = is_memory_read(received);
        if (fenced)
          status = STATUS_FENCED;
        else if (!u_valid(f) || !(read || is_memory_write(received)))
          status = STATUS_UNMATCHED;
        else if (!bus_master_enable(f))
          status = STATUS_DISABLED;
        else if (!window_passes(f, received))
          status = STATUS_WINDOW;
        result.status = status;
        if (status == STATUS_OK) begin
          header[63:48] = routing_id(f);
          if (read)
            header[47:40] = 8'd0;
          result.accepted = 1;
          result.to_host = 1;
          result.is_read = read;
          result.host = host_word(header, 0);
        end else begin
          result.error = qm_word(received[127:0], KIND_ERROR, port, f, 2'd0, status, 0, read);
          if (has_payload(received)) begin
            result.to_host = 1;
            result.host = host_word(received[127:0], 1);
          end
        end
        return result;
      end
      if (kind == KIND_MSIX) begin
        int n = int'(dw(received, 3)[9:0]);
        if (fenced)
          status = STATUS_FENCED;
        else if (!u_valid(f))
          status = STATUS_UNMATCHED;
        else if (!msix_enable(f))
          status = STATUS_DISABLED;
        else if (n >= int'(vector_count(f)))
          status = STATUS_WINDOW;
        result.status = status;
        if (status == STATUS_OK) begin
          header[63:48] = routing_id(f);
          header[127:96] = remap[(int'(vector_base(f)) + n) % VECTORS];
          result.accepted = 1;
          result.to_host = 1;
          result.host = host_word(header, 0);
        end else begin
          result.error = qm_word(received[127:0], KIND_ERROR, port, f, 2'd0, status, 0, 0);
        end
        return result;
      end
      if (kind == KIND_COMPLETION) begin
        header[63:48] = routing_id(f);
        result.status = STATUS_OK;
        result.accepted = 1;
        result.to_host = 1;
        result.host = host_word(header, 0);
        return result;
      end
      result.status = STATUS_UNMATCHED;
      result.error = qm_word(received[127:0], KIND_ERROR, port, f, 2'd0, STATUS_UNMATCHED, 0,
                             is_memory_read(received));
      return result;
    endfunction

    // Entries and vectors that a QM word reads, for the bench's own sanity checks
    function bit upstream_known(word_t received);
      bit [7:0] f = function_of(received);
      if (kind_of(received) == KIND_MSIX && u_known[f] && u_valid(f))
        return remap_known[(int'(vector_base(f)) + int'(dw(received, 3)[9:0])) % VECTORS] || !msix_enable(f)
            || int'(dw(received, 3)[9:0]) >= int'(vector_count(f));
      return u_known[f] && (window_known[f] || !u_valid(f) || !window_enable(f));
    endfunction
  endclass

  // Ring register map of a partition
  typedef enum {
    REG_NONE, REG_PF_CTRL, REG_PF_RID, REG_BAR_LOW, REG_BAR_HIGH, REG_BAR_SIZE, REG_TABLE, REG_REMAP,
    REG_FLR, REG_FENCE_CLEAR, REG_FENCE, REG_TICK, REG_TIMEOUT, REG_QUARANTINE, REG_DROPPED, REG_BUSY
  } register_t;

  typedef struct {
    register_t kind;
    int        unit;
    int        pf;
    int        bar;
    int        index;
    bit        high;
  } decoded_t;

  function automatic decoded_t decode(bit [23:0] address);
    decoded_t d = '{kind: REG_NONE, unit: 0, pf: 0, bar: 0, index: 0, high: 0};
    int offset = int'({address[15:2], 2'b00});
    d.unit = int'(address[18:16]);
    case (d.unit)
      UNIT_CLASSIFIER: begin
        int pf_offset = offset % 'h40;
        d.pf = offset / 'h40;
        if (d.pf < 4) begin
          if (pf_offset == 'h00)
            d.kind = REG_PF_CTRL;
          else if (pf_offset == 'h04)
            d.kind = REG_PF_RID;
          else if (pf_offset >= 'h08 && pf_offset <= 'h34) begin
            d.bar = (pf_offset - 'h08) / 'h0C;
            case ((pf_offset - 'h08) % 'h0C)
              0: d.kind = REG_BAR_LOW;
              4: d.kind = REG_BAR_HIGH;
              default: d.kind = REG_BAR_SIZE;
            endcase
          end
        end
      end
      UNIT_TABLE_D, UNIT_TABLE_U, UNIT_WINDOW: begin
        if (offset < 8 * FUNCTIONS) begin
          d.kind = REG_TABLE;
          d.index = offset / 8;
          d.high = address[2];
        end
      end
      UNIT_REMAP: begin
        if (offset < 4 * VECTORS) begin
          d.kind = REG_REMAP;
          d.index = offset / 4;
        end
      end
      UNIT_FLR: begin
        if (offset == 'h00)
          d.kind = REG_FLR;
        else if (offset == 'h04)
          d.kind = REG_FENCE_CLEAR;
        else if (offset >= 'h40 && offset < 'h60) begin
          d.kind = REG_FENCE;
          d.index = (offset - 'h40) / 4;
        end
      end
      UNIT_TRACKER: begin
        case (offset)
          'h00: d.kind = REG_TICK;
          'h04: d.kind = REG_TIMEOUT;
          'h08: d.kind = REG_QUARANTINE;
          'h0C: d.kind = REG_DROPPED;
          'h10: d.kind = REG_BUSY;
          default: d.kind = REG_NONE;
        endcase
      end
      default: d.kind = REG_NONE;
    endcase
    return d;
  endfunction

  function automatic bit read_only(register_t kind);
    return kind == REG_FENCE || kind == REG_BUSY;
  endfunction

  // Write side effects on the configuration. FLR, DROPPED and FENCE_CLEAR are left to the scoreboard.
  function automatic void apply_write(port_config cfg, decoded_t d, bit [31:0] data);
    case (d.kind)
      REG_PF_CTRL: begin
        cfg.pf_enable[d.pf] = data[0];
        cfg.vf_enable[d.pf] = data[1];
        cfg.num_vfs[d.pf] = data[13:8];
        cfg.stride_log2[d.pf] = data[17:16];
      end
      REG_PF_RID: begin
        cfg.pf_rid[d.pf] = data[15:0];
        cfg.first_vf_offset[d.pf] = data[31:16];
      end
      REG_BAR_LOW: cfg.bar_base[d.pf][d.bar][31:0] = {data[31:12], 12'd0};
      REG_BAR_HIGH: cfg.bar_base[d.pf][d.bar][63:32] = data;
      REG_BAR_SIZE: cfg.bar_size[d.pf][d.bar] = data[5:0];
      REG_TABLE: begin
        if (!d.high)
          cfg.held_low[d.unit] = data;
        else if (d.unit == UNIT_TABLE_D) begin
          cfg.d_word[d.index] = {data, cfg.held_low[d.unit]};
          cfg.d_known[d.index] = 1;
        end else if (d.unit == UNIT_TABLE_U) begin
          cfg.u_word[d.index] = {data, cfg.held_low[d.unit]};
          cfg.u_known[d.index] = 1;
        end else begin
          cfg.window[d.index] = {data, cfg.held_low[d.unit]};
          cfg.window_known[d.index] = 1;
        end
      end
      REG_REMAP: begin
        cfg.remap[d.index] = data;
        cfg.remap_known[d.index] = 1;
      end
      REG_TICK: cfg.tick = data[15:0];
      REG_TIMEOUT: cfg.timeout = data[3:0];
      REG_QUARANTINE: cfg.quarantine = data[3:0];
      default: ;
    endcase
  endfunction

  // Read data of the registers that the configuration holds; known is 0 where the bench must supply it
  function automatic bit [31:0] read_value(port_config cfg, decoded_t d, output bit known);
    known = 1;
    case (d.kind)
      REG_PF_CTRL:
        return {14'd0, cfg.stride_log2[d.pf], 2'd0, cfg.num_vfs[d.pf], 6'd0, cfg.vf_enable[d.pf], cfg.pf_enable[d.pf]};
      REG_PF_RID: return {cfg.first_vf_offset[d.pf], cfg.pf_rid[d.pf]};
      REG_BAR_LOW: return {cfg.bar_base[d.pf][d.bar][31:12], 12'd0};
      REG_BAR_HIGH: return cfg.bar_base[d.pf][d.bar][63:32];
      REG_BAR_SIZE: return {26'd0, cfg.bar_size[d.pf][d.bar]};
      REG_TABLE: begin
        bit [63:0] entry;
        if (d.unit == UNIT_TABLE_D) begin
          entry = cfg.d_word[d.index];
          known = cfg.d_known[d.index];
        end else if (d.unit == UNIT_TABLE_U) begin
          entry = cfg.u_word[d.index];
          known = cfg.u_known[d.index];
        end else begin
          entry = cfg.window[d.index];
          known = cfg.window_known[d.index];
        end
        return d.high ? entry[63:32] : entry[31:0];
      end
      REG_REMAP: begin
        known = cfg.remap_known[d.index];
        return cfg.remap[d.index];
      end
      REG_FENCE: begin
        bit [31:0] bits = '0;
        for (int i = 0; i < 32; i++)
          bits[i] = cfg.fence[32 * d.index + i];
        return bits;
      end
      REG_TICK: return {16'd0, (cfg.tick == 0) ? 16'd1 : cfg.tick};
      REG_TIMEOUT: return {28'd0, (cfg.timeout == 0) ? 4'd1 : cfg.timeout};
      REG_QUARANTINE: return {28'd0, (cfg.quarantine == 0) ? 4'd1 : cfg.quarantine};
      default: begin
        known = 0;
        return '0;
      end
    endcase
  endfunction

  // Functions that an FLR or a fence clear of index f covers
  function automatic bit covers(bit [7:0] target, bit [7:0] f);
    if (target[5:0] == 6'd0)
      return target[7:6] == f[7:6];
    return target == f;
  endfunction

endpackage
