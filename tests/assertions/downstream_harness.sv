// hpm_downstream: credits, host queue and the inputs from the tracker and the own-header queue
module downstream_harness (input logic clk);
  import assertion_harness_pkg::*;
  import hpm_pkg::*;

  logic         rst_n = 1'b0;
  logic         host_rx_valid = 1'b0;
  logic         host_rx_ready;
  logic [159:0] host_rx_data = '0;
  logic         up_valid;
  logic [159:0] up_data;
  logic         up_credit = 1'b0;
  logic         classifier_hit;
  logic [31:0]  classifier_rdata;
  logic         d_enable;
  logic         d_write;
  logic [7:0]   d_index;
  logic [63:0]  d_write_data;
  logic         tracker_r0_valid;
  logic [95:0]  tracker_r0_header;
  logic         r4_completion = 1'b0;
  logic         own_head_valid = 1'b0;
  logic [159:0] own_head_data = '0;
  logic         own_head_take;
  logic [4:0]   host_queue_count;
  logic         host_queue_pop;
  logic         table_done;
  logic [63:0]  table_rdata;

  hpm_downstream dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .port_index(3'd3),
    .host_rx_valid(host_rx_valid),
    .host_rx_ready(host_rx_ready),
    .host_rx_data(host_rx_data),
    .up_valid(up_valid),
    .up_data(up_data),
    .up_credit(up_credit),
    .classifier_write(1'b0),
    .reg_offset(16'd0),
    .reg_wdata(32'd0),
    .classifier_hit(classifier_hit),
    .classifier_rdata(classifier_rdata),
    .vf_enable_clear(4'd0),
    .fence(256'd0),
    .d_enable(d_enable),
    .d_write(d_write),
    .d_index(d_index),
    .d_write_data(d_write_data),
    .d_read_data(64'h3),
    .tracker_r0_valid(tracker_r0_valid),
    .tracker_r0_header(tracker_r0_header),
    .r4_completion(r4_completion),
    .r4_drop(1'b0),
    .r4_final(1'b0),
    .r4_qm_tag(8'd0),
    .r4_function(8'd0),
    .bubble_request(1'b0),
    .own_head_valid(own_head_valid),
    .own_head_data(own_head_data),
    .own_head_take(own_head_take),
    .host_queue_count(host_queue_count),
    .host_queue_pop(host_queue_pop),
    .table_request(1'b0),
    .table_write(1'b0),
    .table_index(8'd0),
    .table_wdata(64'd0),
    .table_done(table_done),
    .table_rdata(table_rdata)
  );

  // a posted memory write, which no function decodes here
  function automatic logic [159:0] host_write(int index);
    logic [159:0] value = '0;
    value[31:29] = 3'b011;
    value[28:24] = TYPE_MEMORY;
    value[9:0] = 10'd1;
    value[127:64] = 64'h0000_0000_8000_0000 + 64'(index * 64);
    return value;
  endfunction

  initial begin
    if (selected("downstream")) begin
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      repeat (2) @(negedge clk);

      // one host word through to the spine, and its credit back
      host_rx_valid = 1'b1;
      host_rx_data = host_write(0);
      @(negedge clk);
      host_rx_valid = 1'b0;
      while (!up_valid)
        @(negedge clk);
      @(negedge clk);
      up_credit = 1'b1;
      @(negedge clk);
      up_credit = 1'b0;
      repeat (2) @(negedge clk);

      case (case_name())
        "credit_bound": begin
          planted("arbiter credit returned with all five credits at home");
          up_credit = 1'b1;
          @(negedge clk);
          up_credit = 1'b0;
        end
        "queue_room": begin
          // The host queue's FIFO checks the same condition. Its push pin is held low in the
          // overflowing cycle so that this unit's own check reports it.
          force dut.host_rx_ready = 1'b1;
          host_rx_valid = 1'b1;
          for (int i = 1; i < 40 && !dut.queue_full; i++) begin
            host_rx_data = host_write(i);
            @(negedge clk);
          end
          host_rx_valid = 1'b0;
          while (!dut.queue_push)
            @(negedge clk);
          planted("host word pushed into the full host queue (host_rx_ready forced to 1, no credit returned)");
          force dut.u_host_queue.push = 1'b0;
          @(negedge clk);
          release dut.u_host_queue.push;
          release dut.host_rx_ready;
        end
        "tracker_agrees": begin
          planted("tracker marks a host memory write in R4 as a completion");
          r4_completion = 1'b1;
          host_rx_valid = 1'b1;
          host_rx_data = host_write(1);
          @(negedge clk);
          host_rx_valid = 1'b0;
          repeat (8) @(negedge clk);
        end
        "queue_words_match": begin
          planted("host queue word count register set to 3 with the queue empty (queue_words forced)");
          force dut.queue_words = 4'd3;
          @(negedge clk);
          release dut.queue_words;
        end
        "own_fields_clear": begin
          planted("own header with reserved sideband bits 159:157 set");
          own_head_valid = 1'b1;
          own_head_data[SB_KIND_LO +: 3] = KIND_ERROR;
          own_head_data[159:157] = 3'b101;
          @(negedge clk);
          own_head_valid = 1'b0;
        end
        "legal": ;
        default: unknown_case("downstream");
      endcase
    end
  end

endmodule
