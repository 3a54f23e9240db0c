// Queue of four headers that the partition makes itself, merged into R5 ahead
// of host traffic. A TIMEOUT, FLR_DISCARD or FLR_DONE header must not pass a
// completion of the same read that is already on its way to R5, so each one
// takes a barrier: the count of host words between R4 and R5 when it is
// pushed. It may leave only once that many host words have loaded into R5.
module hpm_own_queue
  import hpm_pkg::*;
#(
  parameter int COUNT_W = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic [2:0]         port_index,

  // producers
  input  logic               error_valid,
  input  logic [159:0]       error_data,
  output logic               error_ready,

  input  logic               tracker_valid,
  input  logic [159:0]       tracker_data,
  output logic               tracker_ready,

  input  logic               flr_valid,
  input  logic [159:0]       flr_data,
  output logic               flr_ready,

  // host words in R4 and the host queue, not yet in R5
  input  logic [COUNT_W-1:0] host_queue_count,
  input  logic               host_queue_pop,

  // head towards R5
  output logic               head_valid,
  output logic [159:0]       head_data,
  input  logic               head_take,
  output logic [2:0]         queue_count
);

  localparam int DEPTH = OWN_QUEUE_DEPTH;

  logic [159:0]       slot_data [DEPTH];
  logic [COUNT_W-1:0] slot_barrier [DEPTH];
  logic [DEPTH-1:0]   slot_clk;
  logic [DEPTH-1:0]   slot_load;
  logic [1:0]         read_pointer;
  logic [1:0]         write_pointer;
  logic [2:0]         count;
  logic               hold_error;

  // room for each producer with every higher one pushing as well
  assign error_ready = (count < 3'd4) && !hold_error;
  assign tracker_ready = count < 3'd3;
  assign flr_ready = count < 3'd2;

  logic error_push;
  logic tracker_push;
  logic flr_push;

  assign error_push = error_valid && error_ready;
  assign tracker_push = tracker_valid && tracker_ready;
  assign flr_push = flr_valid && flr_ready;

  // A refused tracker or FLR header holds off the upstream for one cycle, so a
  // stream of ERROR headers cannot keep the queue at three forever.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_error <= 1'b0;
    end else begin
      hold_error <= (tracker_valid && !tracker_ready) || (flr_valid && !flr_ready);
    end
  end

  // slots written this cycle, in the order error, tracker, FLR
  logic [1:0] tracker_slot;
  logic [1:0] flr_slot;
  logic [COUNT_W-1:0] barrier_new;

  assign tracker_slot = write_pointer + 2'(error_push);
  assign flr_slot = tracker_slot + 2'(tracker_push);
  assign barrier_new = host_queue_count - COUNT_W'(host_queue_pop);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_load[i] = (error_push && write_pointer == 2'(i))
                     || (tracker_push && tracker_slot == 2'(i))
                     || (flr_push && flr_slot == 2'(i));
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    hpm_clock_gate u_gate (
      .clk(clk),
      .enable(slot_load[i]),
      .test_enable(test_mode),
      .gated_clk(slot_clk[i])
    );

    logic [159:0] data;

    always_ff @(posedge slot_clk[i]) begin
      if (error_push && write_pointer == 2'(i)) begin
        data <= error_data;
      end else if (tracker_push && tracker_slot == 2'(i)) begin
        data <= tracker_data;
      end else begin
        data <= flr_data;
      end
    end

    assign slot_data[i] = data;
  end

  // barriers count down as host words load into R5
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n) begin
        slot_barrier[i] <= '0;
      end else if (error_push && write_pointer == 2'(i)) begin
        slot_barrier[i] <= '0;
      end else if ((tracker_push && tracker_slot == 2'(i)) || (flr_push && flr_slot == 2'(i))) begin
        slot_barrier[i] <= barrier_new;
      end else if (host_queue_pop && slot_barrier[i] != '0) begin
        slot_barrier[i] <= slot_barrier[i] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + 2'(head_take);
      write_pointer <= write_pointer + 2'(error_push) + 2'(tracker_push) + 2'(flr_push);
      count <= count + 3'(error_push) + 3'(tracker_push) + 3'(flr_push) - 3'(head_take);
    end
  end

  // head
  logic [159:0]       read_data;
  logic [COUNT_W-1:0] read_barrier;

  always_comb begin
    read_data = slot_data[0];
    read_barrier = slot_barrier[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer == 2'(i)) begin
        read_data = slot_data[i];
        read_barrier = slot_barrier[i];
      end
    end
  end

  assign head_valid = (count != 3'd0) && (read_barrier == '0);

  always_comb begin
    head_data = read_data;
    head_data[SB_PORT_LO +: 3] = port_index;
  end

  assign queue_count = count;

endmodule
