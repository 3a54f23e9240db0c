// One register stage of a spine bus, with its credit pulses
module hpm_spine_stage #(
  parameter int WIDTH = 160,
  parameter int PULSES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              in_valid,
  input  logic [WIDTH-1:0]  in_data,
  input  logic [PULSES-1:0] in_pulse,
  output logic              out_valid,
  output logic [WIDTH-1:0]  out_data,
  output logic [PULSES-1:0] out_pulse
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_pulse <= '0;
    end else begin
      out_valid <= in_valid;
      out_pulse <= in_pulse;
    end
  end

  // data, loaded only with a word
  logic data_clk;

  hpm_clock_gate u_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
