// Ring controller, core_clk side. We answer top registers and broadcast reads
// here, and for any other request send one flit round the partitions and answer
// from the flit that comes back. An access that a ring reset overtakes runs to
// its end, and its answer is never taken.
module hpm_ring_ctrl_core_side
  import hpm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ring_reset_seen_n,
  input  logic               core_reset_echo_n,
  input  logic               request_sequence,
  input  logic               request_write,
  input  logic [23:0]        request_addr,
  input  logic [31:0]        request_wdata,
  output logic               answer_sequence,
  output logic               core_idle,
  output logic [31:0]        answer_rdata,
  output logic               answer_error,
  output logic               ring_out_valid,
  output logic [RING_W-1:0]  ring_out_data,
  input  logic               ring_in_valid,
  input  logic [RING_W-1:0]  ring_in_data
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    RING,
    ANSWER
  } state_t;

  state_t state;
  state_t state_next;
  logic handshake_rst_n;
  logic request_sequence_sync;
  logic taken_sequence;
  logic access_write;
  logic [23:0] access_addr;
  logic [31:0] access_wdata;
  logic new_request;
  logic top_access;
  logic broadcast;
  logic local_answer;
  logic send;
  logic returned_answered;
  logic [RING_W-1:0] flit;

  // restart after a core reset
  // The ring side learns of a core reset tens of ns after it starts, and only
  // then clears its request toggle. Until the ring side has seen the reset and
  // left it again we take no request, because a toggle that changes under us
  // would start the interrupted access once or twice more.
  typedef enum logic [1:0] {
    WAIT_SEEN,
    WAIT_CLEAR,
    RUNNING
  } restart_t;

  restart_t restart;
  logic core_reset_echo_sync_n;
  logic restarted;

  hpm_sync #(
    .RESET_VALUE(1'b1)
  ) u_reset_echo_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(core_reset_echo_n),
    .sync_out(core_reset_echo_sync_n)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= WAIT_SEEN;
    end else begin
      case (restart)
        WAIT_SEEN: begin
          if (!core_reset_echo_sync_n) begin
            restart <= WAIT_CLEAR;
          end
        end
        WAIT_CLEAR: begin
          if (core_reset_echo_sync_n) begin
            restart <= RUNNING;
          end
        end
        default: begin
          restart <= RUNNING;
        end
      endcase
    end
  end

  assign restarted = (restart == RUNNING);

  // The handshake restarts from zero on a reset of either side.
  assign handshake_rst_n = rst_n && ring_reset_seen_n && restarted;

  hpm_sync u_request_sync (
    .clk(clk),
    .rst_n(handshake_rst_n),
    .async_in(request_sequence),
    .sync_out(request_sequence_sync)
  );

  assign new_request = (state == IDLE) && ring_reset_seen_n && (request_sequence_sync != taken_sequence);

  // decode
  assign top_access = access_addr[ADDR_TOP];
  assign broadcast = access_addr[ADDR_BROADCAST];
  assign local_answer = top_access || (broadcast && !access_write);
  assign send = (state == DECODE) && !local_answer;
  assign returned_answered = ring_in_data[RING_RESPONSE];

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (new_request) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (local_answer) begin
          state_next = ANSWER;
        end else begin
          state_next = RING;
        end
      end
      RING: begin
        if (ring_in_valid) begin
          state_next = ANSWER;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_idle <= 1'b0;
    end else begin
      state <= state_next;
      core_idle <= (state_next == IDLE) && ring_reset_seen_n && restarted;
    end
  end

  // The request registers on the ring side hold still until this answer, so
  // they are copied once the sequence bit has come through its synchronizer.
  always_ff @(posedge clk) begin
    if (new_request) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // A ring reset clears both sequence bits here and on the ring side, so the
  // answer of an access that it overtook repeats the old bit and is not seen.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      taken_sequence <= 1'b0;
      answer_sequence <= 1'b0;
    end else begin
      if (new_request) begin
        taken_sequence <= request_sequence_sync;
      end
      if (state == ANSWER) begin
        answer_sequence <= taken_sequence;
      end
    end
  end

  // answer, written a cycle before the sequence bit
  always_ff @(posedge clk) begin
    if ((state == DECODE) && local_answer) begin
      answer_rdata <= (top_access && !access_write && (access_addr[22:2] == '0)) ? BLOCK_ID : '0;
      answer_error <= !(top_access && !access_write && (access_addr[22:2] == '0));
    end else if ((state == RING) && ring_in_valid) begin
      answer_rdata <= (returned_answered && !access_write) ? ring_in_data[RING_DATA_LO +: 32] : '0;
      answer_error <= returned_answered ? ring_in_data[RING_ERROR] : (!(broadcast && access_write) || ring_in_data[RING_ERROR]);
    end
  end

  // ring flit, hop 0 from here
  always_comb begin
    flit = '0;
    flit[RING_ADDR_LO +: 24] = access_addr;
    flit[RING_DATA_LO +: 32] = access_write ? access_wdata : '0;
    flit[RING_WRITE] = access_write;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      ring_out_data <= flit;
    end
  end

  // checks
  flit_expected: assert property (@(posedge clk) disable iff (!rst_n) ring_in_valid |-> (state == RING));
  flit_is_ours: assert property (@(posedge clk) disable iff (!rst_n) ring_in_valid |-> ((ring_in_data[RING_ADDR_LO +: 24] == access_addr) && (ring_in_data[RING_WRITE] == access_write)));
  flit_went_round: assert property (@(posedge clk) disable iff (!rst_n) ring_in_valid |-> (ring_in_data[RING_HOP_LO +: 3] == 3'd0));

endmodule
