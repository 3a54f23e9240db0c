// Tag tracker of one partition. Each entry holds one device read that went
// to the host, and the host's completion carries the entry index as its tag.
// A completion reads its entry from R0 and carries a copy down to R3, where
// the verdict is made. The one write per cycle that ends or frees an entry
// happens at R4, either for that completion or for a timeout, FLR discard or
// end of quarantine posted into a free slot, and the write is forwarded to
// every copy in flight.
module hpm_tag_tracker
  import hpm_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32,
  localparam int INDEX_W = $clog2(TRACKER_ENTRIES)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // downstream word in R0
  input  logic               r0_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]        r0_header,
  /* verilator lint_on UNUSEDSIGNAL */

  // verdict for the word in R4
  output logic               r4_completion,
  output logic               r4_drop,
  output logic               r4_final,
  output logic [7:0]         r4_qm_tag,
  output logic [7:0]         r4_function,

  // bubble request to the downstream front
  output logic               bubble_request,

  // upstream allocation
  output logic               alloc_ready,
  output logic [INDEX_W-1:0] alloc_index,
  input  logic               alloc_valid,
  input  logic [7:0]         alloc_qm_tag,
  input  logic [15:0]        alloc_routing_id,
  input  logic [7:0]         alloc_function,

  // a rejected memory read gives its tag credit back
  input  logic               reject_credit,

  // discard scan from the FLR engine
  input  logic               discard_valid,
  input  logic [7:0]         discard_function,
  input  logic               discard_pf,
  output logic               discard_done,

  // own headers
  output logic               own_valid,
  output logic [159:0]       own_data,
  input  logic               own_ready,

  output logic               tag_credit,

  // registers, unit 6
  input  logic               reg_valid,
  input  logic               reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]        reg_offset,
  input  logic [31:0]        reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]        reg_rdata,
  output logic               reg_error
);

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int COUNT_W = INDEX_W + 1;
  localparam logic [15:0] TICK_RESET = 16'd64;
  localparam logic [3:0] TIMEOUT_RESET = 4'd15;
  localparam logic [3:0] QUARANTINE_RESET = 4'd4;
  localparam int STARVE_LIMIT = 15;

  // entry state
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] quarantined;
  logic [3:0]         ticks [ENTRIES];
  logic [7:0]         entry_qm_tag [ENTRIES];
  logic [15:0]        entry_routing_id [ENTRIES];
  logic [7:0]         entry_function [ENTRIES];
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0] entry_load;

  // registers
  logic [15:0] tick_cycles;
  logic [3:0]  timeout_ticks;
  logic [3:0]  quarantine_ticks;
  logic [15:0] dropped;
  logic [15:0] tick_counter;
  logic        tick;
  logic [5:0]  busy_count;
  logic [5:0]  quarantine_count;
  logic [2:0]  reg_select;
  logic        reg_known;

  assign reg_select = reg_offset[4:2];
  assign reg_known = reg_offset[15:5] == 11'h0 && reg_select <= 3'd4;

  // completion copies in R1, R2, the SRAM stage and R3
  logic               stage_valid [1:4];
  logic               stage_in_range [1:4];
  logic [INDEX_W-1:0] stage_index [1:4];
  logic               stage_last [1:4];
  logic               stage_match [1:4];
  logic               stage_busy [1:4];
  logic               stage_quarantined [1:4];
  logic               stage_busy_now [1:4];
  logic               stage_quarantined_now [1:4];

  // the write of the last edge
  logic               write_valid;
  logic [INDEX_W-1:0] write_index;
  logic               write_quarantined;

  // R0 decode
  logic [4:0]   r0_type;
  logic [7:0]   r0_tag;
  logic [15:0]  r0_requester_id;
  logic [2:0]   r0_status;
  logic [12:0]  r0_byte_count;
  logic [12:0]  r0_payload_bytes;
  logic         r0_completion;
  logic         r0_in_range;
  logic [INDEX_W-1:0] r0_index;
  logic         r0_busy;
  logic         r0_quarantined;
  logic [15:0]  r0_routing_id;

  assign r0_type = r0_header[28:24];
  assign r0_tag = r0_header[79:72];
  assign r0_requester_id = r0_header[95:80];
  assign r0_status = r0_header[47:45];
  assign r0_byte_count = (r0_header[43:32] == 12'd0) ? 13'd4096 : {1'b0, r0_header[43:32]};
  assign r0_payload_bytes = (r0_header[9:0] == 10'd0) ? 13'd4096 : {1'b0, r0_header[9:0], 2'b00};
  assign r0_completion = r0_valid & (r0_type == TYPE_COMPLETION);
  assign r0_in_range = r0_tag < 8'(ENTRIES);
  assign r0_index = r0_tag[INDEX_W-1:0];

  // entry read by tag
  always_comb begin
    r0_busy = 1'b0;
    r0_quarantined = 1'b0;
    r0_routing_id = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (r0_index == INDEX_W'(e)) begin
        r0_busy = busy[e];
        r0_quarantined = quarantined[e];
        r0_routing_id = entry_routing_id[e];
      end
    end
  end

  // every copy sees the write of the last edge
  always_comb begin
    for (int s = 1; s <= 4; s++) begin
      stage_busy_now[s] = stage_busy[s];
      stage_quarantined_now[s] = stage_quarantined[s];
      if (write_valid && write_index == stage_index[s]) begin
        stage_busy_now[s] = 1'b0;
        stage_quarantined_now[s] = write_quarantined;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= 4; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= r0_completion;
      for (int s = 2; s <= 4; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_in_range[1] <= r0_in_range;
    stage_index[1] <= r0_index;
    stage_last[1] <= (r0_status != 3'd0) || (r0_byte_count <= r0_payload_bytes);
    stage_match[1] <= r0_routing_id == r0_requester_id;
    stage_busy[1] <= r0_busy;
    stage_quarantined[1] <= r0_quarantined;
    for (int s = 2; s <= 4; s++) begin
      stage_in_range[s] <= stage_in_range[s-1];
      stage_index[s] <= stage_index[s-1];
      stage_last[s] <= stage_last[s-1];
      stage_match[s] <= stage_match[s-1];
      stage_busy[s] <= stage_busy_now[s-1];
      stage_quarantined[s] <= stage_quarantined_now[s-1];
    end
  end

  // verdict in R3
  logic deliver;
  logic decide_write;
  logic decide_drop;

  assign deliver = stage_valid[4] && stage_in_range[4] && stage_busy_now[4] && stage_match[4];
  assign decide_drop = stage_valid[4] && !deliver;
  assign decide_write = stage_valid[4] && stage_in_range[4] && stage_last[4]
                        && ((stage_busy_now[4] && stage_match[4]) || stage_quarantined_now[4]);

  logic [7:0] r3_qm_tag;
  logic [7:0] r3_function;

  always_comb begin
    r3_qm_tag = '0;
    r3_function = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (stage_index[4] == INDEX_W'(e)) begin
        r3_qm_tag = entry_qm_tag[e];
        r3_function = entry_function[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_completion <= 1'b0;
      r4_drop <= 1'b0;
    end else begin
      r4_completion <= stage_valid[4];
      r4_drop <= decide_drop;
    end
  end

  always_ff @(posedge clk) begin
    r4_final <= stage_last[4];
    r4_qm_tag <= r3_qm_tag;
    r4_function <= r3_function;
  end

  // candidates for a posted end, one cycle old
  logic [ENTRIES-1:0] expired;
  logic [ENTRIES-1:0] discard_match;
  logic [ENTRIES-1:0] expired_candidates;
  logic [ENTRIES-1:0] discard_candidates;
  logic [ENTRIES-1:0] candidates_now;
  logic [ENTRIES-1:0] write_onehot;
  logic [3:0] timeout_limit;
  logic [3:0] quarantine_limit;
  logic       limit_written;

  assign timeout_limit = (timeout_ticks == 4'd0) ? 4'd1 : timeout_ticks;
  assign quarantine_limit = (quarantine_ticks == 4'd0) ? 4'd1 : quarantine_ticks;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      expired[e] = (busy[e] && ticks[e] >= timeout_limit) || (quarantined[e] && ticks[e] >= quarantine_limit);
      if (discard_pf) begin
        discard_match[e] = discard_valid && entry_function[e][7:6] == discard_function[7:6];
      end else begin
        discard_match[e] = discard_valid && entry_function[e] == discard_function;
      end
      write_onehot[e] = write_valid && write_index == INDEX_W'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expired_candidates <= '0;
      discard_candidates <= '0;
    end else begin
      expired_candidates <= expired;
      discard_candidates <= busy & discard_match;
    end
  end

  // A candidate is posted only while its reason still holds. Ticks only grow,
  // so an expiry is lost only by a write to TIMEOUT or QUARANTINE at the last
  // edge, and a discard only by the end of the scan, whose function stays
  // fixed while it runs. The entry written at the last edge is masked, and a
  // busy entry needs the header register.
  assign candidates_now = ((expired_candidates & {ENTRIES{!limit_written}})
                           | (discard_candidates & {ENTRIES{discard_valid}}))
                          & ~write_onehot & ~(busy & {ENTRIES{own_valid}});

  logic [ENTRIES-1:0] post_onehot;
  logic               post;
  logic               post_busy;
  logic               post_discard;
  logic [INDEX_W-1:0] post_index;

  always_comb begin
    post_onehot = '0;
    post_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (candidates_now[e]) begin
        post_onehot = '0;
        post_onehot[e] = 1'b1;
        post_index = INDEX_W'(e);
      end
    end
  end

  assign post = (|candidates_now) && !decide_write;
  assign post_busy = |(post_onehot & busy);
  assign post_discard = |(post_onehot & discard_match);

  // entry state writes
  logic [ENTRIES-1:0] decide_onehot;
  logic [ENTRIES-1:0] alloc_onehot;
  logic               free_event;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      decide_onehot[e] = decide_write && stage_index[4] == INDEX_W'(e);
      alloc_onehot[e] = alloc_valid && alloc_index == INDEX_W'(e);
    end
  end

  assign free_event = decide_write || (post && !post_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      quarantined <= '1;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (decide_onehot[e]) begin
          busy[e] <= 1'b0;
          quarantined[e] <= 1'b0;
        end else if (post && post_onehot[e]) begin
          busy[e] <= 1'b0;
          quarantined[e] <= post_busy;
        end else if (alloc_onehot[e]) begin
          busy[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= decide_write || post;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= decide_write ? stage_index[4] : post_index;
    write_quarantined <= !decide_write && post_busy;
  end

  // The quarantine that every entry starts in after a core reset counts no
  // tick until firmware has written TICK and QUARANTINE again, because the
  // reset values are shorter than a host's completion latency.
  logic tick_written;
  logic quarantine_written;
  logic ticks_enabled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_written <= 1'b0;
      quarantine_written <= 1'b0;
    end else if (reg_valid && reg_write && reg_known) begin
      if (reg_select == 3'd0) begin
        tick_written <= 1'b1;
      end
      if (reg_select == 3'd2) begin
        quarantine_written <= 1'b1;
      end
    end
  end

  assign ticks_enabled = tick_written && quarantine_written;

  // ticks since allocation or since the quarantine began
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n || decide_onehot[e] || (post && post_onehot[e]) || alloc_onehot[e]) begin
        ticks[e] <= 4'd0;
      end else if (tick && ticks_enabled && (busy[e] || quarantined[e]) && ticks[e] != 4'd15) begin
        ticks[e] <= ticks[e] + 4'd1;
      end
    end
  end

  // entry contents, loaded only at allocation
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign entry_load[e] = alloc_onehot[e];

    hpm_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[e]),
      .test_enable(test_mode),
      .gated_clk(entry_clk[e])
    );

    logic [7:0]  qm_tag;
    logic [15:0] routing_id;
    logic [7:0]  function_index;

    always_ff @(posedge entry_clk[e]) begin
      qm_tag <= alloc_qm_tag;
      routing_id <= alloc_routing_id;
      function_index <= alloc_function;
    end

    assign entry_qm_tag[e] = qm_tag;
    assign entry_routing_id[e] = routing_id;
    assign entry_function[e] = function_index;
  end

  // lowest free entry
  always_comb begin
    alloc_ready = 1'b0;
    alloc_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!busy[e] && !quarantined[e]) begin
        alloc_ready = 1'b1;
        alloc_index = INDEX_W'(e);
      end
    end
  end

  // own header register
  logic        header_discard;
  logic [15:0] header_routing_id;
  logic [7:0]  header_qm_tag;
  logic [7:0]  header_function;
  logic [15:0] post_routing_id;
  logic [7:0]  post_qm_tag;
  logic [7:0]  post_function;

  always_comb begin
    post_routing_id = '0;
    post_qm_tag = '0;
    post_function = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (post_onehot[e]) begin
        post_routing_id = entry_routing_id[e];
        post_qm_tag = entry_qm_tag[e];
        post_function = entry_function[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
    end else if (post && post_busy) begin
      own_valid <= 1'b1;
    end else if (own_ready) begin
      own_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (post && post_busy) begin
      header_discard <= post_discard;
      header_routing_id <= post_routing_id;
      header_qm_tag <= post_qm_tag;
      header_function <= post_function;
    end
  end

  always_comb begin
    own_data = '0;
    own_data[95:80] = header_routing_id;
    own_data[79:72] = header_qm_tag;
    own_data[SB_KIND_LO +: 3] = KIND_ERROR;
    own_data[SB_FUNC_LO +: 8] = header_function;
    own_data[SB_STATUS_LO +: 3] = header_discard ? STATUS_FLR_DISCARD : STATUS_TIMEOUT;
    own_data[SB_FINAL] = 1'b1;
  end

  // FLR scan over once no covered entry is busy and its headers are out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_done <= 1'b0;
    end else begin
      discard_done <= discard_valid && !(|(busy & discard_match)) && !own_valid && !post;
    end
  end

  // A run of completions that each end an entry can hold the R4 slot for
  // long, so a posted end that has waited asks the front for one empty cycle.
  logic [3:0] starve_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve_count <= '0;
      bubble_request <= 1'b0;
    end else if ((|candidates_now) && decide_write) begin
      starve_count <= (starve_count == 4'(STARVE_LIMIT)) ? 4'd0 : starve_count + 4'd1;
      bubble_request <= starve_count == 4'(STARVE_LIMIT);
    end else begin
      starve_count <= (|candidates_now) ? starve_count : 4'd0;
      bubble_request <= 1'b0;
    end
  end

  // tag credits, at most one pulse per cycle
  logic [COUNT_W:0] credits_owed;
  logic [COUNT_W:0] credits_total;

  assign credits_total = credits_owed + (COUNT_W+1)'(free_event) + (COUNT_W+1)'(reject_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= '0;
      tag_credit <= 1'b0;
    end else begin
      credits_owed <= credits_total - (COUNT_W+1)'(credits_total != '0);
      tag_credit <= credits_total != '0;
    end
  end

  // tick counter
  logic [15:0] tick_period;

  assign tick_period = (tick_cycles == 16'd0) ? 16'd1 : tick_cycles;
  assign tick = tick_counter == 16'd0;

  logic tick_write;

  assign tick_write = reg_valid && reg_write && reg_offset[15:2] == 14'h0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_counter <= TICK_RESET - 16'd1;
    end else if (tick_write) begin
      tick_counter <= ((reg_wdata[15:0] == 16'd0) ? 16'd1 : reg_wdata[15:0]) - 16'd1;
    end else if (tick) begin
      tick_counter <= tick_period - 16'd1;
    end else begin
      tick_counter <= tick_counter - 16'd1;
    end
  end

  // occupancy
  logic alloc_event;
  logic busy_end;
  logic quarantine_start;
  logic quarantine_end;

  assign alloc_event = alloc_valid;
  assign busy_end = (decide_write && !stage_quarantined_now[4]) || (post && post_busy);
  assign quarantine_start = post && post_busy;
  assign quarantine_end = (decide_write && stage_quarantined_now[4]) || (post && !post_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= '0;
      quarantine_count <= 6'(ENTRIES);
    end else begin
      busy_count <= busy_count + 6'(alloc_event) - 6'(busy_end);
      quarantine_count <= quarantine_count + 6'(quarantine_start) - 6'(quarantine_end);
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_cycles <= TICK_RESET;
      timeout_ticks <= TIMEOUT_RESET;
      quarantine_ticks <= QUARANTINE_RESET;
    end else if (reg_valid && reg_write && reg_known) begin
      case (reg_select)
        3'd0: tick_cycles <= reg_wdata[15:0];
        3'd1: timeout_ticks <= reg_wdata[3:0];
        3'd2: quarantine_ticks <= reg_wdata[3:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_written <= 1'b0;
    end else begin
      limit_written <= reg_valid && reg_write && reg_known && (reg_select == 3'd1 || reg_select == 3'd2);
    end
  end

  logic dropped_clear;

  assign dropped_clear = reg_valid && reg_write && reg_known && reg_select == 3'd3;

  // A write to DROPPED wins over a drop in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || dropped_clear) begin
      dropped <= '0;
    end else if (decide_drop && dropped != 16'hffff) begin
      dropped <= dropped + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else if (reg_valid) begin
      reg_error <= !reg_known || (reg_write && reg_select == 3'd4);
      reg_rdata <= '0;
      if (!reg_write) begin
        case (reg_select)
          3'd0: reg_rdata <= {16'd0, tick_period};
          3'd1: reg_rdata <= {28'd0, timeout_limit};
          3'd2: reg_rdata <= {28'd0, quarantine_limit};
          3'd3: reg_rdata <= {16'd0, dropped};
          3'd4: reg_rdata <= {18'd0, quarantine_count, 2'd0, busy_count};
          default: reg_rdata <= '0;
        endcase
      end
    end
  end

endmodule
