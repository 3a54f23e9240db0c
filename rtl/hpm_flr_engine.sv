// Function-level reset engine of one partition. A ring write to FLR fences
// one VF, or a PF with its 63 VFs, waits until every upstream word checked
// against the old fence has passed tag allocation, has the tracker discard
// the busy entries of those functions, and then queues FLR_DONE behind the
// host words already in the partition. The fence stays until FENCE_CLEAR.
module hpm_flr_engine
  import hpm_pkg::*;
#(
  parameter int FENCE_LATENCY = 1,
  parameter int COUNT_W = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // registers, unit 5
  input  logic               reg_valid,
  input  logic               reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]        reg_offset,
  input  logic [31:0]        reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]        reg_rdata,
  output logic               reg_error,

  output logic [255:0]       fence,

  // PF reset clears VF Enable in the classifier
  output logic               clear_vf_enable,
  output logic [1:0]         clear_vf_enable_pf,

  // upstream words past the fence check, not yet past allocation
  input  logic [COUNT_W-1:0] up_check_count,
  input  logic               up_check_pop,

  // discard scan in the tracker
  output logic               discard_valid,
  output logic [7:0]         discard_function,
  output logic               discard_pf,
  input  logic               discard_done,

  // FLR_DONE header
  output logic               own_valid,
  output logic [159:0]       own_data,
  input  logic               own_ready
);

  // The wait after the scan keeps FLR_DONE at least ten cycles behind the
  // FLR write, so every word that was in R0 to R3 at the write has reached
  // R4 by then, where the own queue's barrier counts it.
  localparam int DONE_WAIT = 4;
  localparam int TIMER_W = 3;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    SAMPLE,
    DRAIN,
    SCAN,
    WAIT,
    PUSH
  } state_t;

  state_t state;
  logic [TIMER_W-1:0] timer;
  logic [COUNT_W-1:0] remaining;
  logic [7:0] target;

  // register decode
  logic       select_flr;
  logic       select_clear;
  logic       select_fence;
  logic       flr_start;
  logic       fence_clear;

  assign select_flr = reg_offset[15:2] == 14'h00;
  assign select_clear = reg_offset[15:2] == 14'h01;
  assign select_fence = reg_offset[15:5] == 11'h02;
  assign flr_start = reg_valid && reg_write && select_flr && state == IDLE;
  assign fence_clear = reg_valid && reg_write && select_clear;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      timer <= '0;
      remaining <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (flr_start) begin
            state <= (FENCE_LATENCY > 0) ? SETTLE : SAMPLE;
            timer <= TIMER_W'(FENCE_LATENCY);
          end
        end
        SETTLE: begin
          timer <= timer - 1'b1;
          if (timer == TIMER_W'(1)) begin
            state <= SAMPLE;
          end
        end
        SAMPLE: begin
          remaining <= up_check_count - COUNT_W'(up_check_pop);
          state <= DRAIN;
        end
        DRAIN: begin
          if (remaining == '0) begin
            state <= SCAN;
          end else begin
            remaining <= remaining - COUNT_W'(up_check_pop);
          end
        end
        SCAN: begin
          if (discard_done) begin
            state <= WAIT;
            timer <= TIMER_W'(DONE_WAIT);
          end
        end
        WAIT: begin
          timer <= timer - 1'b1;
          if (timer == TIMER_W'(1)) begin
            state <= PUSH;
          end
        end
        PUSH: begin
          if (own_ready) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (flr_start) begin
      target <= reg_wdata[7:0];
    end
  end

  assign discard_valid = state == SCAN;
  assign discard_function = target;
  assign discard_pf = target[5:0] == 6'd0;
  assign own_valid = state == PUSH;

  always_comb begin
    own_data = '0;
    own_data[0] = discard_pf;
    own_data[SB_KIND_LO +: 3] = KIND_FLR_DONE;
    own_data[SB_FUNC_LO +: 8] = target;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_vf_enable <= 1'b0;
      clear_vf_enable_pf <= '0;
    end else begin
      clear_vf_enable <= flr_start && reg_wdata[5:0] == 6'd0;
      clear_vf_enable_pf <= reg_wdata[7:6];
    end
  end

  // fence, one gated group of 64 per PF
  logic [3:0] group_set;
  logic [3:0] group_clear;
  logic [3:0] group_load;
  logic [3:0] group_clk;
  logic [63:0] group_next [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      group_set[p] = flr_start && reg_wdata[7:6] == 2'(p);
      group_clear[p] = fence_clear && reg_wdata[7:6] == 2'(p);
      group_load[p] = group_set[p] || group_clear[p] || !rst_n;
      group_next[p] = fence[64*p +: 64];
      if (group_clear[p]) begin
        if (reg_wdata[5:0] == 6'd0) begin
          group_next[p] = '0;
        end else begin
          group_next[p][reg_wdata[5:0]] = 1'b0;
        end
      end
      if (group_set[p]) begin
        if (reg_wdata[5:0] == 6'd0) begin
          group_next[p] = '1;
        end else begin
          group_next[p][reg_wdata[5:0]] = 1'b1;
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_fence
    hpm_clock_gate u_gate (
      .clk(clk),
      .enable(group_load[p]),
      .test_enable(test_mode),
      .gated_clk(group_clk[p])
    );

    logic [63:0] group;

    always_ff @(posedge group_clk[p]) begin
      if (!rst_n) begin
        group <= '0;
      end else begin
        group <= group_next[p];
      end
    end

    assign fence[64*p +: 64] = group;
  end

  // read back
  logic [2:0] fence_word;
  logic [31:0] fence_read;

  assign fence_word = reg_offset[4:2];

  always_comb begin
    fence_read = '0;
    for (int k = 0; k < 8; k++) begin
      if (fence_word == 3'(k)) begin
        fence_read = fence[32*k +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else if (reg_valid) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
      if (select_flr) begin
        reg_error <= reg_write && state != IDLE;
        if (!reg_write) begin
          reg_rdata <= {31'd0, state != IDLE};
        end
      end else if (select_fence) begin
        reg_error <= reg_write;
        if (!reg_write) begin
          reg_rdata <= fence_read;
        end
      end else if (!select_clear) begin
        reg_error <= 1'b1;
      end
    end
  end

endmodule
