// Credit counters of one kind for the eight ports, with a round-robin pick
module hpm_arbiter_credits #(
  parameter int COUNT_W = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] credit,
  input  logic       load,
  output logic       pick_valid,
  output logic [2:0] pick_port
);

  logic [7:0][COUNT_W-1:0] count;
  logic [7:0] owed;
  logic [7:0] after_last;
  logic [7:0] masked;
  logic [7:0] pick;
  logic [7:0] taken;

  // A pulse that arrives this cycle can leave in this cycle's word. The QM
  // credit loop is counted with this bypass and needs it for full rate.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      owed[p] = (count[p] != '0) || credit[p];
    end
  end

  // round robin
  assign masked = owed & after_last;
  assign pick = (masked != '0) ? (masked & (~masked + 8'd1)) : (owed & (~owed + 8'd1));
  assign pick_valid = (owed != '0);

  always_comb begin
    pick_port = '0;
    for (int p = 0; p < 8; p++) begin
      if (pick[p]) begin
        pick_port = pick_port | 3'(p);
      end
    end
  end

  assign taken = load ? pick : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (load && pick_valid) begin
      after_last <= ~(pick | (pick - 8'd1));
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (credit[p] && !taken[p]) begin
          count[p] <= count[p] + 1'b1;
        end else if (taken[p] && !credit[p]) begin
          count[p] <= count[p] - 1'b1;
        end
      end
    end
  end

  // checks
  for (genvar p = 0; p < 8; p++) begin : g_check
    no_overflow: assert property (@(posedge clk) disable iff (!rst_n) (credit[p] && !taken[p]) |-> (count[p] != '1));
  end

endmodule
