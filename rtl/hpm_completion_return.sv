// QM input register and routing to the down spine stages
module hpm_completion_return
  import hpm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              qm_in_valid,
  output logic              qm_in_ready,
  input  logic [WORD_W-1:0] qm_in_data,
  output logic [7:0]        down_valid,
  output logic [WORD_W-1:0] down_data,
  input  logic              credit_returned,
  input  logic [2:0]        credit_returned_port
);

  logic in_valid;
  logic [2:0] in_port;
  logic accept;

  assign accept = qm_in_valid && qm_in_ready;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qm_in_ready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      qm_in_ready <= 1'b1;
      in_valid <= accept;
    end
  end

  // The data register loads every cycle, so qm_in_valid reaches no wide enable.
  always_ff @(posedge clk) begin
    down_data <= qm_in_data;
  end

  // routing
  assign in_port = down_data[SB_PORT_LO +: 3];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      down_valid[p] = in_valid && (in_port == 3'(p));
    end
  end

  // The partition's input FIFO has room for every word only while the QM
  // keeps the credit rule, so we track the QM's FIFO credits as the interface
  // defines them and flag a word sent without one. A credit returned at edge t
  // may be spent from edge t+2. While qm_in_ready is 0 the QM's counts are 0.
  // A word that the QM raised on a credit in the cycle in which qm_in_ready
  // fell, and keeps offering through the core reset, moves when the reset
  // ends on a credit returned after it, so its port's count may go to -1
  // once. These registers feed only the check.
  logic returned_last;
  logic [2:0] returned_last_port;
  logic [7:0][4:0] qm_credits;  // two's complement
  logic ready_last;
  logic kept;
  logic [2:0] kept_port;
  logic kept_starts;
  logic kept_moves;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_last <= 1'b0;
      returned_last_port <= '0;
    end else begin
      returned_last <= credit_returned;
      returned_last_port <= credit_returned_port;
    end
  end

  // The counts follow qm_in_ready, which falls one edge after rst_n: the
  // credits that the QM held when it raised a word at that edge still count.
  always_ff @(posedge clk) begin
    if (!qm_in_ready) begin
      qm_credits <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        qm_credits[p] <= qm_credits[p]
                       + 5'(returned_last && (returned_last_port == 3'(p)))
                       - 5'(accept && (qm_in_data[SB_PORT_LO +: 3] == 3'(p)));
      end
    end
  end

  // A word offered in the first cycle with qm_in_ready at 0 was raised while
  // it was 1, on a credit if its port's count is above 0. It stays kept while
  // the QM offers a word for the same port without a break.
  assign kept_starts = qm_in_valid && !qm_in_ready && ready_last
                    && ($signed(qm_credits[qm_in_data[SB_PORT_LO +: 3]]) > 0);
  assign kept_moves = accept && kept && (qm_in_data[SB_PORT_LO +: 3] == kept_port);

  always_ff @(posedge clk) begin
    ready_last <= qm_in_ready;
    kept <= qm_in_valid && !qm_in_ready
         && (kept_starts || (kept && (qm_in_data[SB_PORT_LO +: 3] == kept_port)));
    if (kept_starts) begin
      kept_port <= qm_in_data[SB_PORT_LO +: 3];
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_check
    qm_keeps_fifo_credits: assert property (@(posedge clk) disable iff (!rst_n) (accept && (qm_in_data[SB_PORT_LO +: 3] == 3'(p))) |-> ($signed(qm_credits[p]) > 0 || kept_moves));
  end

endmodule
