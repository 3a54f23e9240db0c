// Upstream pipeline: QM words on their way to the host.
// A word leaves the input FIFO only when the output queue has room for every
// word already past the FIFO, so stages U1 to U6 never hold and the SRAM reads
// need no replay. U1 addresses the U bank and the window table, U3 decides the
// status and takes a tracker entry, and U4 addresses the remap table. From U6 a
// word goes to the host register, to the own-header queue as an ERROR, or to
// both, through the output queue when it cannot leave at once.
module hpm_upstream #(
  parameter int INDEX_W = 5
) (
  input  logic               clk,
  input  logic               rst_n,

  // from the completion return
  input  logic               down_valid,
  input  logic [159:0]       down_data,
  output logic               fifo_credit,

  // host output
  output logic               host_tx_valid,
  input  logic               host_tx_ready,
  output logic [159:0]       host_tx_data,

  input  logic [255:0]       fence,

  // U banks of the function table
  output logic               u_enable,
  output logic               u_write,
  output logic [7:0]         u_index,
  output logic [63:0]        u_write_data,
  input  logic [63:0]        u_read_data,

  // tag tracker
  input  logic               alloc_ready,
  input  logic [INDEX_W-1:0] alloc_index,
  output logic               alloc_valid,
  output logic [7:0]         alloc_qm_tag,
  output logic [15:0]        alloc_routing_id,
  output logic [7:0]         alloc_function,
  output logic               reject_credit,

  // FLR drain
  output logic [4:0]         check_count,
  output logic               check_pop,

  // ERROR headers
  output logic               error_valid,
  output logic [159:0]       error_data,
  input  logic               error_ready,

  // ring slot (0 U words, 1 window, 2 remap)
  input  logic               table_request,
  input  logic [1:0]         table_select,
  input  logic               table_write,
  input  logic [8:0]         table_index,
  input  logic [63:0]        table_wdata,
  output logic               table_done,
  output logic [63:0]        table_rdata
);

  import hpm_pkg::*;

  localparam int OUT_QUEUE_DEPTH = 8;

  typedef struct packed {
    logic request;
    logic completion;
    logic msix;
    logic memory;
    logic read;
  } word_class_t;

  typedef struct packed {
    logic [127:0] header;
    logic         to_host;
    logic         discard;
    logic         to_error;
    logic [7:0]   function_index;
    logic [2:0]   status;
    logic         final_header;
  } out_entry_t;

  localparam int ENTRY_W = 143;

  // input FIFO
  logic         fifo_empty;
  logic         fifo_full;
  logic [3:0]   fifo_count;
  logic [138:0] fifo_head;
  logic         pop;

  // only the function, the kind and the header are kept
  hpm_sync_fifo #(
    .WIDTH(139),
    .POINTER_W(3)
  ) u_input_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(down_valid),
    .push_data({down_data[SB_FUNC_LO +: 8], down_data[SB_KIND_LO +: 3], down_data[127:0]}),
    .pop(pop),
    .head_data(fifo_head),
    .empty(fifo_empty),
    .full(fifo_full),
    .count(fifo_count)
  );

  logic unused_fifo_count;
  assign unused_fifo_count = ^fifo_count;

  // FIFO credits: eight after reset, then one per pop
  logic [3:0] credits_owed;
  logic       credit_send;

  assign credit_send = (credits_owed != 4'd0) || pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 4'(PORT_FIFO_DEPTH);
      fifo_credit <= 1'b0;
    end else begin
      fifo_credit <= credit_send;
      credits_owed <= credits_owed + 4'(pop) - 4'(credit_send);
    end
  end

  // U1
  logic         u1_valid;
  logic [138:0] u1_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u1_valid <= 1'b0;
    end else begin
      u1_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    u1_word <= fifo_head;
  end

  // U1 cycle: decode, address range, fence
  logic [255:0] fence_copy;
  logic [7:0]   u1_function;
  logic [2:0]   u1_kind;
  logic [127:0] u1_header;
  word_class_t  u1_class;
  logic [63:0]  u1_address;
  logic [44:0]  u1_last;
  logic [9:0]   u1_length_less_one;

  always_ff @(posedge clk) begin
    fence_copy <= fence;
  end

  assign u1_header = u1_word[127:0];
  assign u1_function = u1_word[138:131];
  assign u1_kind = u1_word[130:128];

  assign u1_class.request = (u1_kind == KIND_REQUEST);
  assign u1_class.completion = (u1_kind == KIND_COMPLETION);
  assign u1_class.msix = (u1_kind == KIND_MSIX);
  assign u1_class.memory = (u1_header[28:24] == TYPE_MEMORY) && !u1_header[31];
  assign u1_class.read = u1_class.memory && !u1_header[30];

  always_comb begin
    if (u1_header[29]) begin
      u1_address = {u1_header[95:64], u1_header[127:98], 2'b00};
    end else begin
      u1_address = {32'd0, u1_header[95:66], 2'b00};
    end
  end

  // last byte is address + 4 x Length - 1, with Length 0 meaning 1024
  assign u1_length_less_one = u1_header[9:0] - 10'd1;
  assign u1_last = {1'b0, u1_address[43:0]} + {33'd0, u1_length_less_one, 2'b11};

  logic unused_u1_bits;
  assign unused_u1_bits = ^{u1_header[97:96], u1_header[63:32], u1_header[23:10], u1_last[11:0]};

  // U2, the U bank and window macros sample U1's function
  logic         u2_valid;
  logic [127:0] u2_header;
  logic [7:0]   u2_function;
  word_class_t  u2_class;
  logic         u2_fenced;
  logic         u2_in_range;
  logic [31:0]  u2_first_page;
  logic [31:0]  u2_last_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u2_valid <= 1'b0;
    end else begin
      u2_valid <= u1_valid;
    end
  end

  always_ff @(posedge clk) begin
    u2_header <= u1_header;
    u2_function <= u1_function;
    u2_class <= u1_class;
    u2_fenced <= fence_copy[u1_function];
    u2_in_range <= (u1_address[63:44] == 20'd0) && !u1_last[44];
    u2_first_page <= u1_address[43:12];
    u2_last_page <= u1_last[43:12];
  end

  // U3, U word and window entry registered behind the macros
  logic         u3_valid;
  logic [127:0] u3_header;
  logic [7:0]   u3_function;
  word_class_t  u3_class;
  logic         u3_fenced;
  logic         u3_in_range;
  logic [31:0]  u3_first_page;
  logic [31:0]  u3_last_page;
  logic [63:0]  window_entry;
  logic         window_inside;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u3_valid <= 1'b0;
    end else begin
      u3_valid <= u2_valid;
    end
  end

  always_ff @(posedge clk) begin
    u3_header <= u2_header;
    u3_function <= u2_function;
    u3_class <= u2_class;
    u3_fenced <= u2_fenced;
    u3_in_range <= u2_in_range;
    u3_first_page <= u2_first_page;
    u3_last_page <= u2_last_page;
  end

  // ring slot
  logic ring_seen;
  logic ring_active;
  logic ring_data_cycle;
  logic front_grant;
  logic remap_grant;
  logic ring_bubble;
  logic u4_reads_remap;
  logic u4_valid;

  assign front_grant = table_request && (table_select != 2'd2) && !ring_active && !u1_valid;
  assign remap_grant = table_request && (table_select == 2'd2) && !ring_active && !u4_reads_remap;
  assign ring_bubble = table_request && !ring_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_seen <= 1'b0;
      ring_active <= 1'b0;
      ring_data_cycle <= 1'b0;
      table_done <= 1'b0;
    end else begin
      ring_seen <= table_request && !table_done;
      ring_data_cycle <= front_grant || remap_grant;
      table_done <= ring_data_cycle;
      if (front_grant || remap_grant) begin
        ring_active <= 1'b1;
      end else if (table_done) begin
        ring_active <= 1'b0;
      end
    end
  end

  // U banks and window table
  logic window_enable;
  logic window_write;

  assign u_enable = u1_valid || (front_grant && (table_select == 2'd0));
  assign u_write = front_grant && (table_select == 2'd0) && table_write;
  assign u_index = front_grant ? table_index[7:0] : u1_function;
  assign u_write_data = table_wdata;

  assign window_enable = u1_valid || (front_grant && (table_select == 2'd1));
  assign window_write = front_grant && (table_select == 2'd1) && table_write;

  hpm_window_check u_window (
    .clk(clk),
    .enable(window_enable),
    .write(window_write),
    .function_index(front_grant ? table_index[7:0] : u1_function),
    .write_data(table_wdata),
    .entry(window_entry),
    .first_page(u3_first_page),
    .last_page(u3_last_page),
    .in_window(window_inside)
  );

  // U3 cycle: status, the first failing check wins
  logic         u_valid;
  logic         u_bus_master;
  logic         u_msix_enable;
  logic         u_window_enable;
  logic [15:0]  u_routing_id;
  logic [8:0]   u_vector_base;
  logic [9:0]   u_vector_count;
  logic [9:0]   u3_vector;
  logic [2:0]   status;
  logic         accepted;

  assign u_valid = u_read_data[0];
  assign u_bus_master = u_read_data[1];
  assign u_msix_enable = u_read_data[2];
  assign u_window_enable = u_read_data[3];
  assign u_routing_id = u_read_data[31:16];
  assign u_vector_base = u_read_data[40:32];
  assign u_vector_count = u_read_data[57:48];

  assign u3_vector = u3_header[105:96];

  always_comb begin
    status = STATUS_OK;
    if (u3_class.request) begin
      if (u3_fenced) begin
        status = STATUS_FENCED;
      end else if (!u_valid || !u3_class.memory) begin
        status = STATUS_UNMATCHED;
      end else if (!u_bus_master) begin
        status = STATUS_DISABLED;
      end else if (!u3_in_range || (u_window_enable && !window_inside)) begin
        status = STATUS_WINDOW;
      end else if (u3_class.read && !alloc_ready) begin
        status = STATUS_NO_ENTRY;
      end
    end else if (u3_class.msix) begin
      if (u3_fenced) begin
        status = STATUS_FENCED;
      end else if (!u_valid) begin
        status = STATUS_UNMATCHED;
      end else if (!u_msix_enable) begin
        status = STATUS_DISABLED;
      end else if (u3_vector >= u_vector_count) begin
        status = STATUS_WINDOW;
      end
    end else if (!u3_class.completion) begin
      status = STATUS_UNMATCHED;
    end
  end

  assign accepted = (status == STATUS_OK);

  // tracker entry for an accepted read, tag credit back for a rejected one
  assign alloc_valid = u3_valid && u3_class.request && u3_class.read && accepted;
  assign reject_credit = u3_valid && u3_class.request && u3_class.read && !accepted
                         && (status != STATUS_NO_ENTRY);
  assign alloc_qm_tag = u3_header[47:40];
  assign alloc_routing_id = u_routing_id;
  assign alloc_function = u3_function;

  assign check_count = 5'(u2_valid) + 5'(u3_valid);

  logic unused_down_bits;
  assign unused_down_bits = ^{down_data[159:142], down_data[133:131]};
  assign check_pop = u3_valid;

  // accepted words leave with the routing ID, reads with the entry as tag
  logic [127:0] u3_stamped;

  always_comb begin
    u3_stamped = u3_header;
    if (accepted) begin
      u3_stamped[63:48] = u_routing_id;
      if (u3_class.request && u3_class.read) begin
        u3_stamped[47:40] = 8'(alloc_index);
      end
    end
  end

  // U4, drives the remap address
  logic [127:0] u4_header;
  logic         u4_to_host;
  logic         u4_discard;
  logic         u4_to_error;
  logic [7:0]   u4_function;
  logic [2:0]   u4_status;
  logic         u4_final;
  logic         u4_remap;
  logic [8:0]   u4_remap_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u4_valid <= 1'b0;
    end else begin
      u4_valid <= u3_valid;
    end
  end

  always_ff @(posedge clk) begin
    u4_header <= u3_stamped;
    u4_to_host <= accepted || (u3_class.request && u3_header[30]);
    u4_discard <= !accepted;
    u4_to_error <= !accepted;
    u4_function <= u3_function;
    u4_status <= status;
    u4_final <= u3_class.request && u3_class.read;
    u4_remap <= u3_class.msix && accepted;
    u4_remap_index <= u_vector_base + u3_vector[8:0];
  end

  assign u4_reads_remap = u4_valid && u4_remap;

  logic [31:0] remap_data;

  hpm_msix_remap u_remap (
    .clk(clk),
    .enable(u4_reads_remap || remap_grant),
    .write(remap_grant && table_write),
    .index(remap_grant ? table_index : u4_remap_index),
    .write_data(table_wdata[31:0]),
    .read_data(remap_data)
  );

  // ring read data, two cycles after the grant
  always_comb begin
    case (table_select)
      2'd0: table_rdata = u_read_data;
      2'd1: table_rdata = window_entry;
      default: table_rdata = {32'd0, remap_data};
    endcase
  end

  // U5, the remap macros sample U4's index
  logic         u5_valid;
  out_entry_t   u5_entry;
  logic         u5_remap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u5_valid <= 1'b0;
    end else begin
      u5_valid <= u4_valid;
    end
  end

  always_ff @(posedge clk) begin
    u5_entry.header <= u4_header;
    u5_entry.to_host <= u4_to_host;
    u5_entry.discard <= u4_discard;
    u5_entry.to_error <= u4_to_error;
    u5_entry.function_index <= u4_function;
    u5_entry.status <= u4_status;
    u5_entry.final_header <= u4_final;
    u5_remap <= u4_remap;
  end

  // U6, remap data registered behind the macros
  logic       u6_valid;
  out_entry_t u6_entry;
  logic       u6_remap;
  out_entry_t u6_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u6_valid <= 1'b0;
    end else begin
      u6_valid <= u5_valid;
    end
  end

  always_ff @(posedge clk) begin
    u6_entry <= u5_entry;
    u6_remap <= u5_remap;
  end

  always_comb begin
    u6_out = u6_entry;
    if (u6_remap) begin
      u6_out.header[127:96] = remap_data;
    end
  end

  // output queue, bypassed when empty and the word can leave at once
  logic       queue_empty;
  logic       queue_full;
  logic [3:0] queue_count;
  out_entry_t queue_head;
  logic       queue_push;
  logic       queue_pop;
  logic       head_host_sent;
  logic       head_error_sent;
  out_entry_t source;
  logic       host_pending;
  logic       error_pending;
  logic       host_accept;
  logic       leave_all;
  logic       host_go;
  logic       error_go;

  hpm_sync_fifo #(
    .WIDTH(ENTRY_W),
    .POINTER_W(3)
  ) u_out_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(queue_push),
    .push_data(u6_out),
    .pop(queue_pop),
    .head_data(queue_head),
    .empty(queue_empty),
    .full(queue_full),
    .count(queue_count)
  );

  assign source = queue_empty ? u6_out : queue_head;
  assign host_pending = source.to_host && !(!queue_empty && head_host_sent)
                        && (!queue_empty || u6_valid);
  assign error_pending = source.to_error && !(!queue_empty && head_error_sent)
                         && (!queue_empty || u6_valid);
  assign leave_all = (!host_pending || host_accept) && (!error_pending || error_ready);

  // the queue head may leave in parts, a bypassing word only as a whole
  assign host_go = host_pending && host_accept && (!queue_empty || leave_all);
  assign error_go = error_pending && error_ready && (!queue_empty || leave_all);
  assign queue_pop = !queue_empty && leave_all;
  assign queue_push = u6_valid && !(queue_empty && leave_all);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_host_sent <= 1'b0;
      head_error_sent <= 1'b0;
    end else if (queue_pop || queue_empty) begin
      head_host_sent <= 1'b0;
      head_error_sent <= 1'b0;
    end else begin
      head_host_sent <= head_host_sent || host_go;
      head_error_sent <= head_error_sent || error_go;
    end
  end

  // Host register with a skid entry. The queue side sees only the skid flag,
  // so host_tx_ready reaches nothing but the load of these registers.
  logic         skid_valid;
  logic [128:0] skid_word;
  logic [128:0] next_word;
  logic         host_free;

  assign host_accept = !skid_valid;
  assign next_word = skid_valid ? skid_word : {source.discard, source.header};
  assign host_free = !host_tx_valid || host_tx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_tx_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (host_free) begin
      host_tx_valid <= skid_valid || host_go;
      skid_valid <= 1'b0;
    end else if (host_go) begin
      skid_valid <= 1'b1;
    end
  end

  logic [128:0] host_word;

  always_ff @(posedge clk) begin
    if (host_free) begin
      host_word <= next_word;
    end
  end

  assign host_tx_data = {host_word[128], 31'd0, host_word[127:0]};

  always_ff @(posedge clk) begin
    if (host_go) begin
      skid_word <= {source.discard, source.header};
    end
  end

  // ERROR header: the header as the QM sent it
  assign error_valid = error_pending && (!queue_empty || leave_all);

  always_comb begin
    error_data = '0;
    error_data[127:0] = source.header;
    error_data[SB_KIND_LO +: 3] = KIND_ERROR;
    error_data[SB_FUNC_LO +: 8] = source.function_index;
    error_data[SB_STATUS_LO +: 3] = source.status;
    error_data[SB_FINAL] = source.final_header;
  end

  // pop only with room in the output queue for every word past the FIFO
  logic [3:0] reserved;

  assign reserved = 4'(u1_valid) + 4'(u2_valid) + 4'(u3_valid) + 4'(u4_valid)
                    + 4'(u5_valid) + 4'(u6_valid) + 4'(queue_count);
  assign pop = !fifo_empty && (reserved < 4'(OUT_QUEUE_DEPTH)) && !ring_bubble;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      output_room: assert (!(queue_push && queue_full));
      input_room: assert (!(down_valid && fifo_full));
    end
  end

endmodule
