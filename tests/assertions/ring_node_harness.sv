// hpm_ring_node: a second flit while the node runs an access
module ring_node_harness (input logic clk);
  import assertion_harness_pkg::*;
  import hpm_pkg::*;

  logic        rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [61:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [61:0] ring_out_data;
  logic [2:0]  port_index;
  logic        reg_write;
  logic [15:0] reg_offset;
  logic [31:0] reg_wdata;
  logic        classifier_write;
  logic        flr_valid;
  logic        tracker_valid;
  logic        down_table_request;
  logic        down_table_write;
  logic [7:0]  down_table_index;
  logic [63:0] down_table_wdata;
  logic        up_table_request;
  logic [1:0]  up_table_select;
  logic        up_table_write;
  logic [8:0]  up_table_index;
  logic [63:0] up_table_wdata;

  hpm_ring_node dut (
    .clk(clk),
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
    .classifier_hit(1'b1),
    .classifier_rdata(32'h0000_0001),
    .flr_valid(flr_valid),
    .flr_rdata(32'd0),
    .flr_error(1'b0),
    .tracker_valid(tracker_valid),
    .tracker_rdata(32'd0),
    .tracker_error(1'b0),
    .down_table_request(down_table_request),
    .down_table_write(down_table_write),
    .down_table_index(down_table_index),
    .down_table_wdata(down_table_wdata),
    .down_table_done(1'b0),
    .down_table_rdata(64'd0),
    .up_table_request(up_table_request),
    .up_table_select(up_table_select),
    .up_table_write(up_table_write),
    .up_table_index(up_table_index),
    .up_table_wdata(up_table_wdata),
    .up_table_done(1'b0),
    .up_table_rdata(64'd0)
  );

  // A read of PF_CTRL on a port; at hop 3 the node is u_port0's.
  function automatic logic [61:0] request(int port, int hop);
    logic [61:0] flit = '0;
    flit[RING_ADDR_LO +: 24] = {1'b0, 1'b0, 3'(port), UNIT_CLASSIFIER, 16'h0000};
    flit[RING_HOP_LO +: 3] = 3'(hop);
    return flit;
  endfunction

  task automatic send(logic [61:0] flit);
    ring_in_valid = 1'b1;
    ring_in_data = flit;
    @(negedge clk);
    ring_in_valid = 1'b0;
  endtask

  initial begin
    if (selected("ring_node")) begin
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      @(negedge clk);

      // a flit for port 5 passes, a read for port 0 is answered
      send(request(5, 3));
      repeat (3) @(negedge clk);
      send(request(0, 3));
      while (!ring_out_valid)
        @(negedge clk);
      repeat (2) @(negedge clk);

      case (case_name())
        "one_flit": begin
          send(request(0, 3));
          // state 1 is ACCESS
          while (dut.state != 3'd1)
            @(negedge clk);
          planted("a second flit arrives while the node runs the first access");
          send(request(1, 3));
          @(negedge clk);
        end
        "legal": ;
        default: unknown_case("ring_node");
      endcase
    end
  end

endmodule
