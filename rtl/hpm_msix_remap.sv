// MSI-X remap table, 512 host vectors on two 256 x 32 macros
module hpm_msix_remap (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  index,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] low_data;
  logic [31:0] high_data;
  logic        high_select;

  hpm_sram_256x32 u_low (
    .clk(clk),
    .enable(enable && !index[8]),
    .write(write),
    .address(index[7:0]),
    .write_data(write_data),
    .read_data(low_data)
  );

  hpm_sram_256x32 u_high (
    .clk(clk),
    .enable(enable && index[8]),
    .write(write),
    .address(index[7:0]),
    .write_data(write_data),
    .read_data(high_data)
  );

  always_ff @(posedge clk) begin
    high_select <= index[8];
  end

  always_ff @(posedge clk) begin
    read_data <= high_select ? high_data : low_data;
  end

endmodule
