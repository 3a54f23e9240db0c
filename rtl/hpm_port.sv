// Partition of one host port: downstream and upstream pipelines, function
// table, tag tracker, FLR engine, own-header queue and ring node. Every port
// input goes into a register first and every output comes from one.
module hpm_port #(
  parameter int TRACKER_ENTRIES = 24
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         host_rx_valid,
  output logic         host_rx_ready,
  input  logic [159:0] host_rx_data,
  output logic         host_tx_valid,
  input  logic         host_tx_ready,
  output logic [159:0] host_tx_data,
  output logic         up_valid,
  output logic [159:0] up_data,
  input  logic         up_credit,
  input  logic         down_valid,
  input  logic [159:0] down_data,
  output logic         fifo_credit,
  output logic         tag_credit,
  input  logic         ring_in_valid,
  input  logic [61:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [61:0]  ring_out_data
);

  import hpm_pkg::*;

  localparam int INDEX_W = (TRACKER_ENTRIES > 32) ? 6 : 5;

  // The reset pin arrives late in the cycle and reaches every unit, so it is
  // registered once here. The partition leaves reset one cycle after the pin.
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Scan chains are stitched in layout.
  assign scan_out = 8'd0;

  logic unused_scan;
  assign unused_scan = scan_en ^ (^scan_in);

  // ring node
  logic [2:0]  port_index;
  logic        reg_write;
  logic [15:0] reg_offset;
  logic [31:0] reg_wdata;
  logic        classifier_write;
  logic        classifier_hit;
  logic [31:0] classifier_rdata;
  logic        flr_reg_valid;
  logic [31:0] flr_reg_rdata;
  logic        flr_reg_error;
  logic        tracker_reg_valid;
  logic [31:0] tracker_reg_rdata;
  logic        tracker_reg_error;
  logic        down_table_request;
  logic        down_table_write;
  logic [7:0]  down_table_index;
  logic [63:0] down_table_wdata;
  logic        down_table_done;
  logic [63:0] down_table_rdata;
  logic        up_table_request;
  logic [1:0]  up_table_select;
  logic        up_table_write;
  logic [8:0]  up_table_index;
  logic [63:0] up_table_wdata;
  logic        up_table_done;
  logic [63:0] up_table_rdata;

  hpm_ring_node u_ring_node (
    .clk(core_clk),
    .rst_n(rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .port_index(port_index),
    .reg_write(reg_write),
    .reg_offset(reg_offset),
    .reg_wdata(reg_wdata),
    .classifier_write(classifier_write),
    .classifier_hit(classifier_hit),
    .classifier_rdata(classifier_rdata),
    .flr_valid(flr_reg_valid),
    .flr_rdata(flr_reg_rdata),
    .flr_error(flr_reg_error),
    .tracker_valid(tracker_reg_valid),
    .tracker_rdata(tracker_reg_rdata),
    .tracker_error(tracker_reg_error),
    .down_table_request(down_table_request),
    .down_table_write(down_table_write),
    .down_table_index(down_table_index),
    .down_table_wdata(down_table_wdata),
    .down_table_done(down_table_done),
    .down_table_rdata(down_table_rdata),
    .up_table_request(up_table_request),
    .up_table_select(up_table_select),
    .up_table_write(up_table_write),
    .up_table_index(up_table_index),
    .up_table_wdata(up_table_wdata),
    .up_table_done(up_table_done),
    .up_table_rdata(up_table_rdata)
  );

  // function table
  logic        d_enable;
  logic        d_write;
  logic [7:0]  d_index;
  logic [63:0] d_write_data;
  logic [63:0] d_read_data;
  logic        u_enable;
  logic        u_write;
  logic [7:0]  u_index;
  logic [63:0] u_write_data;
  logic [63:0] u_read_data;

  hpm_function_table u_function_table (
    .clk(core_clk),
    .d_enable(d_enable),
    .d_write(d_write),
    .d_index(d_index),
    .d_write_data(d_write_data),
    .d_read_data(d_read_data),
    .u_enable(u_enable),
    .u_write(u_write),
    .u_index(u_index),
    .u_write_data(u_write_data),
    .u_read_data(u_read_data)
  );

  // FLR engine
  logic [255:0] fence;
  logic         clear_vf_enable;
  logic [1:0]   clear_vf_enable_pf;
  logic [3:0]   vf_enable_clear;
  logic [4:0]   check_count;
  logic         check_pop;
  logic         discard_valid;
  logic [7:0]   discard_function;
  logic         discard_pf;
  logic         discard_done;
  logic         flr_own_valid;
  logic [159:0] flr_own_data;
  logic         flr_own_ready;

  hpm_flr_engine u_flr_engine (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reg_valid(flr_reg_valid),
    .reg_write(reg_write),
    .reg_offset(reg_offset),
    .reg_wdata(reg_wdata),
    .reg_rdata(flr_reg_rdata),
    .reg_error(flr_reg_error),
    .fence(fence),
    .clear_vf_enable(clear_vf_enable),
    .clear_vf_enable_pf(clear_vf_enable_pf),
    .up_check_count(check_count),
    .up_check_pop(check_pop),
    .discard_valid(discard_valid),
    .discard_function(discard_function),
    .discard_pf(discard_pf),
    .discard_done(discard_done),
    .own_valid(flr_own_valid),
    .own_data(flr_own_data),
    .own_ready(flr_own_ready)
  );

  assign vf_enable_clear = clear_vf_enable ? (4'd1 << clear_vf_enable_pf) : 4'd0;

  // tag tracker
  logic               tracker_r0_valid;
  logic [95:0]        tracker_r0_header;
  logic               r4_completion;
  logic               r4_drop;
  logic               r4_final;
  logic [7:0]         r4_qm_tag;
  logic [7:0]         r4_function;
  logic               bubble_request;
  logic               alloc_ready;
  logic [INDEX_W-1:0] alloc_index;
  logic               alloc_valid;
  logic [7:0]         alloc_qm_tag;
  logic [15:0]        alloc_routing_id;
  logic [7:0]         alloc_function;
  logic               reject_credit;
  logic               tracker_own_valid;
  logic [159:0]       tracker_own_data;
  logic               tracker_own_ready;

  hpm_tag_tracker #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_tag_tracker (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .r0_valid(tracker_r0_valid),
    .r0_header(tracker_r0_header),
    .r4_completion(r4_completion),
    .r4_drop(r4_drop),
    .r4_final(r4_final),
    .r4_qm_tag(r4_qm_tag),
    .r4_function(r4_function),
    .bubble_request(bubble_request),
    .alloc_ready(alloc_ready),
    .alloc_index(alloc_index),
    .alloc_valid(alloc_valid),
    .alloc_qm_tag(alloc_qm_tag),
    .alloc_routing_id(alloc_routing_id),
    .alloc_function(alloc_function),
    .reject_credit(reject_credit),
    .discard_valid(discard_valid),
    .discard_function(discard_function),
    .discard_pf(discard_pf),
    .discard_done(discard_done),
    .own_valid(tracker_own_valid),
    .own_data(tracker_own_data),
    .own_ready(tracker_own_ready),
    .tag_credit(tag_credit),
    .reg_valid(tracker_reg_valid),
    .reg_write(reg_write),
    .reg_offset(reg_offset),
    .reg_wdata(reg_wdata),
    .reg_rdata(tracker_reg_rdata),
    .reg_error(tracker_reg_error)
  );

  // own headers
  logic         error_valid;
  logic [159:0] error_data;
  logic         error_ready;
  logic [4:0]   host_queue_count;
  logic         host_queue_pop;
  logic         own_head_valid;
  logic [159:0] own_head_data;
  logic         own_head_take;
  logic [2:0]   own_queue_count;

  hpm_own_queue u_own_queue (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .port_index(port_index),
    .error_valid(error_valid),
    .error_data(error_data),
    .error_ready(error_ready),
    .tracker_valid(tracker_own_valid),
    .tracker_data(tracker_own_data),
    .tracker_ready(tracker_own_ready),
    .flr_valid(flr_own_valid),
    .flr_data(flr_own_data),
    .flr_ready(flr_own_ready),
    .host_queue_count(host_queue_count),
    .host_queue_pop(host_queue_pop),
    .head_valid(own_head_valid),
    .head_data(own_head_data),
    .head_take(own_head_take),
    .queue_count(own_queue_count)
  );

  logic unused_own_count;
  assign unused_own_count = ^own_queue_count;

  // downstream pipeline
  hpm_downstream u_downstream (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .port_index(port_index),
    .host_rx_valid(host_rx_valid),
    .host_rx_ready(host_rx_ready),
    .host_rx_data(host_rx_data),
    .up_valid(up_valid),
    .up_data(up_data),
    .up_credit(up_credit),
    .classifier_write(classifier_write),
    .reg_offset(reg_offset),
    .reg_wdata(reg_wdata),
    .classifier_hit(classifier_hit),
    .classifier_rdata(classifier_rdata),
    .vf_enable_clear(vf_enable_clear),
    .fence(fence),
    .d_enable(d_enable),
    .d_write(d_write),
    .d_index(d_index),
    .d_write_data(d_write_data),
    .d_read_data(d_read_data),
    .tracker_r0_valid(tracker_r0_valid),
    .tracker_r0_header(tracker_r0_header),
    .r4_completion(r4_completion),
    .r4_drop(r4_drop),
    .r4_final(r4_final),
    .r4_qm_tag(r4_qm_tag),
    .r4_function(r4_function),
    .bubble_request(bubble_request),
    .own_head_valid(own_head_valid),
    .own_head_data(own_head_data),
    .own_head_take(own_head_take),
    .host_queue_count(host_queue_count),
    .host_queue_pop(host_queue_pop),
    .table_request(down_table_request),
    .table_write(down_table_write),
    .table_index(down_table_index),
    .table_wdata(down_table_wdata),
    .table_done(down_table_done),
    .table_rdata(down_table_rdata)
  );

  // upstream pipeline
  hpm_upstream #(
    .INDEX_W(INDEX_W)
  ) u_upstream (
    .clk(core_clk),
    .rst_n(rst_n),
    .down_valid(down_valid),
    .down_data(down_data),
    .fifo_credit(fifo_credit),
    .host_tx_valid(host_tx_valid),
    .host_tx_ready(host_tx_ready),
    .host_tx_data(host_tx_data),
    .fence(fence),
    .u_enable(u_enable),
    .u_write(u_write),
    .u_index(u_index),
    .u_write_data(u_write_data),
    .u_read_data(u_read_data),
    .alloc_ready(alloc_ready),
    .alloc_index(alloc_index),
    .alloc_valid(alloc_valid),
    .alloc_qm_tag(alloc_qm_tag),
    .alloc_routing_id(alloc_routing_id),
    .alloc_function(alloc_function),
    .reject_credit(reject_credit),
    .check_count(check_count),
    .check_pop(check_pop),
    .error_valid(error_valid),
    .error_data(error_data),
    .error_ready(error_ready),
    .table_request(up_table_request),
    .table_select(up_table_select),
    .table_write(up_table_write),
    .table_index(up_table_index),
    .table_wdata(up_table_wdata),
    .table_done(up_table_done),
    .table_rdata(up_table_rdata)
  );

endmodule
