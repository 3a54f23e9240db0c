// QM output arbiter. Each port's words from the spine wait in a FIFO, or pass
// it when it is empty, and a round robin forms one word per cycle for the QM
// output register. Every word also carries up to one FIFO credit and one tag
// credit, and when credits are owed but no port has a word we send a CREDIT
// word. A skid register beside the output register takes the word formed while
// the QM holds qm_out, and we form words only while the skid is empty.
module hpm_arbiter
  import hpm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic [7:0]             up_valid,
  input  logic [7:0][WORD_W-1:0] up_data,
  input  logic [7:0]             fifo_credit,
  input  logic [7:0]             tag_credit,
  output logic [7:0]             up_credit,
  output logic                   qm_out_valid,
  input  logic                   qm_out_ready,
  output logic [WORD_W-1:0]      qm_out_data
);

  // Sideband fields that pass through from the partition: kind, function,
  // BAR, status, discard and final. The arbiter owns the rest.
  localparam logic [31:0] PASSED_SIDEBAND = 32'h100F_FFC7;
  localparam logic [WORD_W-1:0] PASSED_FIELDS = {PASSED_SIDEBAND, {HEADER_W{1'b1}}};

  logic [7:0] head_valid;
  logic [7:0][WORD_W-1:0] head_data;
  logic [7:0][WORD_W-1:0] port_word;
  logic [7:0] request;
  logic [7:0] after_last;
  logic [7:0] masked;
  logic [7:0] grant;
  logic [7:0] take;
  logic [2:0] grant_port;
  logic [WORD_W-1:0] selected;
  logic [WORD_W-1:0] stamp;
  logic advance;
  logic next_valid;
  logic [WORD_W-1:0] next_word;
  logic output_free;
  logic skid_valid;
  logic [WORD_W-1:0] skid_data;
  logic skid_clk;
  logic fifo_pick_valid;
  logic [2:0] fifo_pick_port;
  logic tag_pick_valid;
  logic [2:0] tag_pick_port;

  // port FIFOs
  for (genvar p = 0; p < 8; p++) begin : g_port
    hpm_arbiter_fifo #(
      .WIDTH(WORD_W),
      .DEPTH(ARBITER_FIFO_DEPTH)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .in_valid(up_valid[p]),
      .in_data(up_data[p]),
      .bypass(take[p] && !head_valid[p]),
      .pop(take[p] && head_valid[p]),
      .head_valid(head_valid[p]),
      .head_data(head_data[p])
    );

    assign request[p] = head_valid[p] || up_valid[p];
    assign port_word[p] = head_valid[p] ? head_data[p] : up_data[p];
  end

  // The picks and pops follow the skid register alone, so that qm_out_ready
  // ends in the two output registers at the east edge and never reaches the
  // FIFOs in the spine channel.
  assign advance = !skid_valid;

  // round robin
  assign masked = request & after_last;
  assign grant = (masked != '0) ? (masked & (~masked + 8'd1)) : (request & (~request + 8'd1));
  assign take = advance ? grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (advance && (request != '0)) begin
      after_last <= ~(grant | (grant - 8'd1));
    end
  end

  always_comb begin
    grant_port = '0;
    selected = '0;
    for (int p = 0; p < 8; p++) begin
      if (grant[p]) begin
        grant_port = grant_port | 3'(p);
        selected = selected | port_word[p];
      end
    end
  end

  // credits towards the QM
  hpm_arbiter_credits #(
    .COUNT_W(4)
  ) u_fifo_credits (
    .clk(clk),
    .rst_n(rst_n),
    .credit(fifo_credit),
    .load(advance),
    .pick_valid(fifo_pick_valid),
    .pick_port(fifo_pick_port)
  );

  hpm_arbiter_credits #(
    .COUNT_W(6)
  ) u_tag_credits (
    .clk(clk),
    .rst_n(rst_n),
    .credit(tag_credit),
    .load(advance),
    .pick_valid(tag_pick_valid),
    .pick_port(tag_pick_port)
  );

  // With no grant the selected word is all zero, which is the CREDIT header
  // and kind, so a credit-only word needs no extra select.
  always_comb begin
    stamp = '0;
    stamp[SB_PORT_LO +: 3] = grant_port;
    stamp[SB_FIFO_CREDIT] = fifo_pick_valid;
    stamp[SB_FIFO_CREDIT_PORT_LO +: 3] = fifo_pick_port;
    stamp[SB_TAG_CREDIT] = tag_pick_valid;
    stamp[SB_TAG_CREDIT_PORT_LO +: 3] = tag_pick_port;
  end

  assign next_valid = (request != '0) || fifo_pick_valid || tag_pick_valid;
  assign next_word = (selected & PASSED_FIELDS) | stamp;

  // QM output and skid registers
  assign output_free = !qm_out_valid || qm_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qm_out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        qm_out_valid <= skid_valid || next_valid;
      end
      skid_valid <= !output_free && (skid_valid || next_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      qm_out_data <= skid_valid ? skid_data : next_word;
    end
  end

  // The skid loads the formed word on every cycle that it is empty, so its
  // clock gate does not wait for qm_out_ready.
  hpm_clock_gate u_skid_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= next_word;
  end

  // One pulse per word taken, registered to keep the round robin out of the
  // spine stages.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_credit <= '0;
    end else begin
      up_credit <= take;
    end
  end

  // checks
  holds_while_stalled: assert property (@(posedge clk) disable iff (!rst_n) (qm_out_valid && !qm_out_ready) |=> ($stable(qm_out_data) && qm_out_valid));
  skid_behind_output: assert property (@(posedge clk) disable iff (!rst_n) skid_valid |-> qm_out_valid);
  no_pick_while_full: assert property (@(posedge clk) disable iff (!rst_n) skid_valid |-> (take == '0));
  formed_word_kept: assert property (@(posedge clk) disable iff (!rst_n) (advance && next_valid) |=> ((qm_out_valid && (qm_out_data == $past(next_word))) || (skid_valid && (skid_data == $past(next_word)))));
  skid_leaves_first: assert property (@(posedge clk) disable iff (!rst_n) (skid_valid && qm_out_ready) |=> (qm_out_valid && (qm_out_data == $past(skid_data))));
  skid_holds: assert property (@(posedge clk) disable iff (!rst_n) (skid_valid && !qm_out_ready) |=> (skid_valid && $stable(skid_data)));
  credit_word_when_idle: assert property (@(posedge clk) disable iff (!rst_n) (advance && next_valid && (grant == '0)) |-> ((request == '0) && (fifo_pick_valid || tag_pick_valid)));
  no_bubble: assert property (@(posedge clk) disable iff (!rst_n) (skid_valid || (request != '0)) |=> qm_out_valid);

endmodule
