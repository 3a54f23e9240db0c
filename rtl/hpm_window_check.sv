// DMA window table and the page compare of a device request
module hpm_window_check (
  input  logic        clk,

  // table port
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  function_index,
  input  logic [63:0] write_data,
  output logic [63:0] entry,

  // pages of the request, aligned with entry
  input  logic [31:0] first_page,
  input  logic [31:0] last_page,
  output logic        in_window
);

  logic [63:0] read_data;

  hpm_sram_256x64 u_table (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(function_index),
    .write_data(write_data),
    .read_data(read_data)
  );

  always_ff @(posedge clk) begin
    entry <= read_data;
  end

  // base page in [31:0], limit page in [63:32], both included
  assign in_window = (first_page >= entry[31:0]) && (last_page <= entry[63:32]);

endmodule
