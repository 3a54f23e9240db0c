// Downstream pipeline: host requests and completions on their way to the QM.
// A word moves from R0 to R4 without ever holding, so the tag tracker can keep
// its own copy of the stages, and then waits in a host queue (bypassed when
// empty) until R5 has an arbiter credit and no own header is waiting.
// host_rx_ready is registered and falls early enough that the host queue can
// take every word in flight.
module hpm_downstream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [2:0]   port_index,

  // host input
  input  logic         host_rx_valid,
  output logic         host_rx_ready,
  input  logic [159:0] host_rx_data,

  // towards the spine
  output logic         up_valid,
  output logic [159:0] up_data,
  input  logic         up_credit,

  // classifier registers
  input  logic         classifier_write,
  input  logic [15:0]  reg_offset,
  input  logic [31:0]  reg_wdata,
  output logic         classifier_hit,
  output logic [31:0]  classifier_rdata,
  input  logic [3:0]   vf_enable_clear,

  input  logic [255:0] fence,

  // D banks of the function table
  output logic         d_enable,
  output logic         d_write,
  output logic [7:0]   d_index,
  output logic [63:0]  d_write_data,
  input  logic [63:0]  d_read_data,

  // tag tracker
  output logic         tracker_r0_valid,
  output logic [95:0]  tracker_r0_header,
  input  logic         r4_completion,
  input  logic         r4_drop,
  input  logic         r4_final,
  input  logic [7:0]   r4_qm_tag,
  input  logic [7:0]   r4_function,
  input  logic         bubble_request,

  // own headers
  input  logic         own_head_valid,
  input  logic [159:0] own_head_data,
  output logic         own_head_take,
  output logic [4:0]   host_queue_count,
  output logic         host_queue_pop,

  // ring slot on the D banks
  input  logic         table_request,
  input  logic         table_write,
  input  logic [7:0]   table_index,
  input  logic [63:0]  table_wdata,
  output logic         table_done,
  output logic [63:0]  table_rdata
);

  import hpm_pkg::*;

  localparam int HOST_QUEUE_DEPTH = 8;
  localparam int CREDIT_W = 3;

  // word classes
  typedef struct packed {
    logic memory;
    logic completion;
  } word_class_t;

  function automatic word_class_t classify(input logic [4:0] tlp_type);
    word_class_t result;
    result.memory = (tlp_type == TYPE_MEMORY);
    result.completion = (tlp_type == TYPE_COMPLETION);
    return result;
  endfunction

  // R0
  logic         r0_valid;
  logic [127:0] r0_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= host_rx_valid && host_rx_ready;
    end
  end

  always_ff @(posedge clk) begin
    r0_header <= host_rx_data[127:0];
  end

  // the host sideband is reserved on this side
  logic unused_sideband;
  assign unused_sideband = ^host_rx_data[159:128];

  assign tracker_r0_valid = r0_valid;
  assign tracker_r0_header = r0_header[95:0];

  // R1
  logic         r1_valid;
  logic [127:0] r1_header;
  word_class_t  r1_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_header <= r0_header;
    r1_class <= classify(r0_header[28:24]);
  end

  // classifier, compares in R1 and winner in the R2 cycle
  logic        match;
  logic [7:0]  function_index;
  logic [1:0]  bar;
  logic [5:0]  size;

  hpm_classifier u_classifier (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reg_write(classifier_write),
    .reg_offset(reg_offset),
    .reg_wdata(reg_wdata),
    .reg_hit(classifier_hit),
    .reg_rdata(classifier_rdata),
    .vf_enable_clear(vf_enable_clear),
    .r0_header(r0_header),
    .r1_header(r1_header),
    .match(match),
    .function_index(function_index),
    .bar(bar),
    .size(size)
  );

  // R2
  logic [255:0] fence_copy;
  logic         r2_valid;
  logic [127:0] r2_header;
  word_class_t  r2_class;
  logic         r2_match;
  logic [7:0]   r2_function;
  logic [1:0]   r2_bar;
  logic [5:0]   r2_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    fence_copy <= fence;
    r2_header <= r1_header;
    r2_class <= r1_class;
    r2_match <= match;
    r2_function <= function_index;
    r2_bar <= bar;
    r2_size <= size;
  end

  // A ring access forces one bubble and takes the first cycle in which R2
  // leaves the D banks idle, so under full traffic it waits three cycles at most.
  logic r2_reads;
  logic ring_seen;
  logic ring_active;
  logic ring_grant;
  logic ring_data_cycle;

  assign r2_reads = r2_valid && r2_match;
  assign ring_grant = table_request && !ring_active && !r2_reads;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_seen <= 1'b0;
      ring_active <= 1'b0;
      ring_data_cycle <= 1'b0;
      table_done <= 1'b0;
    end else begin
      ring_seen <= table_request && !table_done;
      ring_data_cycle <= ring_grant;
      table_done <= ring_data_cycle;
      if (ring_grant) begin
        ring_active <= 1'b1;
      end else if (table_done) begin
        ring_active <= 1'b0;
      end
    end
  end

  assign table_rdata = d_read_data;

  // D bank address straight from R2 or from the ring
  assign d_enable = r2_reads || ring_grant;
  assign d_write = ring_grant && table_write;
  assign d_index = ring_grant ? table_index : r2_function;
  assign d_write_data = table_wdata;

  // SRAM stage, fence checked against the local copy
  logic         rs_valid;
  logic [127:0] rs_header;
  word_class_t  rs_class;
  logic         rs_match;
  logic [7:0]   rs_function;
  logic [1:0]   rs_bar;
  logic [5:0]   rs_size;
  logic         rs_fenced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
    end else begin
      rs_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    rs_header <= r2_header;
    rs_class <= r2_class;
    rs_match <= r2_match;
    rs_function <= r2_function;
    rs_bar <= r2_bar;
    rs_size <= r2_size;
    rs_fenced <= r2_match && fence_copy[r2_function];
  end

  // R3, the D word arrives from the function table register
  logic         r3_valid;
  logic [127:0] r3_header;
  word_class_t  r3_class;
  logic         r3_match;
  logic [7:0]   r3_function;
  logic [1:0]   r3_bar;
  logic [5:0]   r3_size;
  logic         r3_fenced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= rs_valid;
    end
  end

  always_ff @(posedge clk) begin
    r3_header <= rs_header;
    r3_class <= rs_class;
    r3_match <= rs_match;
    r3_function <= rs_function;
    r3_bar <= rs_bar;
    r3_size <= rs_size;
    r3_fenced <= rs_fenced;
  end

  // R4 cycle: offset below the BAR or VF size, status and QM header
  logic [63:0]  r3_address;
  logic [47:0]  r3_offset;

  always_comb begin
    if (r3_header[29]) begin
      r3_address = {r3_header[95:64], r3_header[127:98], 2'b00};
    end else begin
      r3_address = {32'd0, r3_header[95:66], 2'b00};
    end
    for (int i = 0; i < 48; i++) begin
      r3_offset[i] = r3_address[i] && (7'(i) < {1'b0, r3_size});
    end
  end

  logic         d_valid;
  logic         d_memory_enable;
  logic [15:0]  d_queue_set;
  logic [2:0]   status;
  logic [159:0] r4_next;

  assign d_valid = d_read_data[0];
  assign d_memory_enable = d_read_data[1];
  assign d_queue_set = d_read_data[31:16];

  always_comb begin
    if (!r3_match) begin
      status = STATUS_UNMATCHED;
    end else if (r3_fenced) begin
      status = STATUS_FENCED;
    end else if (!d_valid) begin
      status = STATUS_UNMATCHED;
    end else if (r3_class.memory && !d_memory_enable) begin
      status = STATUS_DISABLED;
    end else begin
      status = STATUS_OK;
    end
  end

  always_comb begin
    r4_next = '0;
    r4_next[127:0] = r3_header;
    r4_next[SB_PORT_LO +: 3] = port_index;
    if (r3_class.completion) begin
      r4_next[SB_KIND_LO +: 3] = KIND_COMPLETION;
    end else begin
      r4_next[SB_KIND_LO +: 3] = KIND_REQUEST;
      r4_next[SB_STATUS_LO +: 3] = status;
      if (r3_match) begin
        r4_next[SB_FUNC_LO +: 8] = r3_function;
        r4_next[SB_BAR_LO +: 2] = r3_bar;
      end
      if (status != STATUS_OK) begin
        r4_next[SB_DISCARD] = r3_header[30];
      end else if (r3_class.memory) begin
        r4_next[29] = 1'b1;
        r4_next[95:64] = {d_queue_set, r3_offset[47:32]};
        r4_next[127:96] = r3_offset[31:0];
      end else begin
        r4_next[95:80] = d_queue_set;
      end
    end
  end

  // R4
  logic         r4_valid;
  logic [159:0] r4_word;
  logic         r4_is_completion;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    r4_word <= r4_next;
    r4_is_completion <= r3_class.completion;
  end

  // tracker verdict joins a completion after R4
  logic         host_word_valid;
  logic [159:0] host_word;

  // A dropped completion leaves the stream only when it has no payload. One
  // with payload (Fmt bit 30) goes on to the QM in its place, as received,
  // with status UNMATCHED, the discard flag set and final clear, so that its
  // payload, which travels outside the block, stays paired with its header.
  logic r4_drop_removed;

  assign r4_drop_removed = r4_completion && r4_drop && !r4_word[30];
  assign host_word_valid = r4_valid && !r4_drop_removed;

  always_comb begin
    host_word = r4_word;
    if (r4_is_completion && r4_drop) begin
      host_word[SB_STATUS_LO +: 3] = STATUS_UNMATCHED;
      host_word[SB_DISCARD] = 1'b1;
    end else if (r4_is_completion) begin
      host_word[79:72] = r4_qm_tag;
      host_word[SB_FUNC_LO +: 8] = r4_function;
      host_word[SB_FINAL] = r4_final;
    end
  end

  // Words after R4 drop the credit and reserved fields of the sideband, which
  // are 0 here and filled in by the arbiter, to save their registers.
  localparam int PACKED_W = 149;

  function automatic logic [PACKED_W-1:0] pack(input logic [159:0] word);
    return {word[SB_FINAL], word[SB_DISCARD:0]};
  endfunction

  // host queue and R5
  logic [CREDIT_W-1:0] credits;
  logic                queue_empty;
  logic                queue_full;
  logic [3:0]          queue_count;
  logic [PACKED_W-1:0] queue_head;
  logic                r5_load;
  logic                take_own;
  logic                take_host;
  logic                bypass;
  logic                queue_push;
  logic                queue_pop;
  logic [PACKED_W-1:0] r5_word;

  assign r5_load = (credits != '0) && (own_head_valid || !queue_empty || host_word_valid);
  assign take_own = r5_load && own_head_valid;
  assign take_host = r5_load && !own_head_valid;
  assign bypass = take_host && queue_empty;
  assign queue_push = host_word_valid && !bypass;
  assign queue_pop = take_host && !queue_empty;

  hpm_sync_fifo #(
    .WIDTH(PACKED_W),
    .POINTER_W(3)
  ) u_host_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(queue_push),
    .push_data(pack(host_word)),
    .pop(queue_pop),
    .head_data(queue_head),
    .empty(queue_empty),
    .full(queue_full),
    .count(queue_count)
  );

  // A count register of its own keeps the pointer subtraction off the
  // own-header barrier, which is counted from these words.
  logic [3:0] queue_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_words <= '0;
    end else if (queue_push && !queue_pop) begin
      queue_words <= queue_words + 1'b1;
    end else if (queue_pop && !queue_push) begin
      queue_words <= queue_words - 1'b1;
    end
  end

  // host words past the tracker verdict and not yet in R5
  assign host_queue_count = 5'(queue_words) + 5'(host_word_valid);
  assign host_queue_pop = take_host;
  assign own_head_take = take_own;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
      credits <= CREDIT_W'(ARBITER_FIFO_DEPTH);
    end else begin
      up_valid <= r5_load;
      if (up_credit && !r5_load) begin
        credits <= credits + 1'b1;
      end else if (r5_load && !up_credit) begin
        credits <= credits - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_own) begin
      r5_word <= pack(own_head_data);
    end else if (queue_pop) begin
      r5_word <= queue_head;
    end else if (take_host) begin
      r5_word <= pack(host_word);
    end
  end

  always_comb begin
    up_data = '0;
    up_data[SB_DISCARD:0] = r5_word[SB_DISCARD:0];
    up_data[SB_FINAL] = r5_word[PACKED_W-1];
  end

  logic unused_own_fields;
  assign unused_own_fields = ^{own_head_data[159:157], own_head_data[155:148]};

  // Ready looks two edges ahead: the words in R0 to R4 and the host queue,
  // plus one that may move now and one in the next cycle, must fit the
  // queue even if R5 takes nothing, less the host word that R5 takes now.
  logic [3:0] in_flight;
  logic [4:0] committed;
  logic       ring_bubble;

  assign in_flight = 4'(r0_valid) + 4'(r1_valid) + 4'(r2_valid) + 4'(rs_valid)
                     + 4'(r3_valid) + 4'(r4_valid);
  assign committed = 5'(in_flight) + 5'(queue_words) + 5'(host_rx_ready)
                     - 5'(take_host) - 5'(r4_valid && r4_drop_removed);
  assign ring_bubble = table_request && !ring_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rx_ready <= 1'b0;
    end else begin
      host_rx_ready <= (committed < 5'(HOST_QUEUE_DEPTH)) && !ring_bubble && !bubble_request;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      credit_bound: assert (!(up_credit && !r5_load && (credits == CREDIT_W'(ARBITER_FIFO_DEPTH))));
      queue_room: assert (!(queue_push && queue_full));
      tracker_agrees: assert (!r4_valid || (r4_completion == r4_is_completion));
      queue_words_match: assert (queue_words == queue_count);
      own_fields_clear: assert (!own_head_valid || ((own_head_data[159:157] == 3'd0) && (own_head_data[155:148] == 8'd0)));
    end
  end

endmodule
