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
  // may be spent from edge t+2. These registers feed only the check.
  logic returned_last;
  logic [2:0] returned_last_port;
  logic [7:0][3:0] qm_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_last <= 1'b0;
      returned_last_port <= '0;
    end else begin
      returned_last <= credit_returned;
      returned_last_port <= credit_returned_port;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qm_credits <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        qm_credits[p] <= qm_credits[p]
                       + 4'(returned_last && (returned_last_port == 3'(p)))
                       - 4'(accept && (qm_in_data[SB_PORT_LO +: 3] == 3'(p)));
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_check
    qm_keeps_fifo_credits: assert property (@(posedge clk) disable iff (!rst_n) (accept && (qm_in_data[SB_PORT_LO +: 3] == 3'(p))) |-> (qm_credits[p] != '0));
  end

endmodule
