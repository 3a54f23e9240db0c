// Arbiter input FIFO of one port, with one-hot pointers
module hpm_arbiter_fifo #(
  parameter int WIDTH = 160,
  parameter int DEPTH = 5,
  parameter int COUNT_W = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             bypass,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [DEPTH-1:0][WIDTH-1:0] selected_entry;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [COUNT_W-1:0] count;
  logic push;

  assign push = in_valid && !bypass;

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // We write the free entry on every incoming word, bypassed or not, so that
  // qm_out_ready does not reach the clock gates of the storage. A bypassed
  // word is overwritten later because the write pointer does not move.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] storage;

    hpm_clock_gate u_gate (
      .clk(clk),
      .enable(in_valid && write_select[e]),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage <= in_data;
    end

    assign selected_entry[e] = read_select[e] ? storage : '0;
  end

  // head
  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_data = head_data | selected_entry[e];
    end
  end

  assign head_valid = (count != '0);

  // checks
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) (push && !pop) |-> (count != COUNT_W'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);

endmodule
