// hpm_upstream: QM words beyond the input FIFO's credits, and the output queue's room rule broken
module upstream_harness (input logic clk);
  import assertion_harness_pkg::*;
  import hpm_pkg::*;

  logic         rst_n = 1'b0;
  logic         down_valid = 1'b0;
  logic [159:0] down_data = '0;
  logic         fifo_credit;
  logic         host_tx_valid;
  logic         host_tx_ready = 1'b1;
  logic [159:0] host_tx_data;
  logic         u_enable;
  logic         u_write;
  logic [7:0]   u_index;
  logic [63:0]  u_write_data;
  logic         alloc_valid;
  logic [7:0]   alloc_qm_tag;
  logic [15:0]  alloc_routing_id;
  logic [7:0]   alloc_function;
  logic         reject_credit;
  logic [4:0]   check_count;
  logic         check_pop;
  logic         error_valid;
  logic [159:0] error_data;
  logic         table_done;
  logic [63:0]  table_rdata;

  hpm_upstream dut (
    .clk(clk),
    .rst_n(rst_n),
    .down_valid(down_valid),
    .down_data(down_data),
    .fifo_credit(fifo_credit),
    .host_tx_valid(host_tx_valid),
    .host_tx_ready(host_tx_ready),
    .host_tx_data(host_tx_data),
    .fence(256'd0),
    .u_enable(u_enable),
    .u_write(u_write),
    .u_index(u_index),
    .u_write_data(u_write_data),
    .u_read_data(64'h0000_0000_0100_0007),
    .alloc_ready(1'b1),
    .alloc_index(5'd0),
    .alloc_valid(alloc_valid),
    .alloc_qm_tag(alloc_qm_tag),
    .alloc_routing_id(alloc_routing_id),
    .alloc_function(alloc_function),
    .reject_credit(reject_credit),
    .check_count(check_count),
    .check_pop(check_pop),
    .error_valid(error_valid),
    .error_data(error_data),
    .error_ready(1'b1),
    .table_request(1'b0),
    .table_select(2'd0),
    .table_write(1'b0),
    .table_index(9'd0),
    .table_wdata(64'd0),
    .table_done(table_done),
    .table_rdata(table_rdata)
  );

  // a completion for a host read, which goes to the host whatever the tables hold
  task automatic qm_completion(int index);
    down_valid = 1'b1;
    down_data = '0;
    down_data[31:29] = 3'b010;
    down_data[28:24] = TYPE_COMPLETION;
    down_data[9:0] = 10'd1;
    down_data[95:64] = 32'(index);
    down_data[SB_KIND_LO +: 3] = KIND_COMPLETION;
    @(negedge clk);
    down_valid = 1'b0;
  endtask

  initial begin
    if (selected("upstream")) begin
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      repeat (2) @(negedge clk);

      // one word through to the host
      qm_completion(0);
      while (!host_tx_valid)
        @(negedge clk);
      @(negedge clk);

      case (case_name())
        "input_room": begin
          // The input FIFO checks the same condition, so its push pin is held low in that cycle.
          host_tx_ready = 1'b0;
          for (int i = 1; i < 40 && !dut.fifo_full; i++)
            qm_completion(i);
          planted("QM word with the input FIFO full, host_tx_ready held low");
          force dut.u_input_fifo.push = 1'b0;
          qm_completion(99);
          release dut.u_input_fifo.push;
        end
        "output_room": begin
          host_tx_ready = 1'b0;
          for (int i = 1; i < 12; i++)
            qm_completion(i);
          while (!dut.queue_full)
            @(negedge clk);
          planted("FIFO pops with the output queue full (reserved forced to 0)");
          force dut.reserved = 4'd0;
          while (!dut.queue_push)
            @(negedge clk);
          force dut.u_out_queue.push = 1'b0;
          @(negedge clk);
          release dut.u_out_queue.push;
          release dut.reserved;
        end
        "legal": ;
        default: unknown_case("upstream");
      endcase
    end
  end

endmodule
