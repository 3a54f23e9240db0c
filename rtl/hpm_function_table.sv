// Function table: D words on banks D0 and D1, U words on banks U0 and U1
module hpm_function_table (
  input  logic        clk,

  // downstream side
  input  logic        d_enable,
  input  logic        d_write,
  input  logic [7:0]  d_index,
  input  logic [63:0] d_write_data,
  output logic [63:0] d_read_data,

  // upstream side
  input  logic        u_enable,
  input  logic        u_write,
  input  logic [7:0]  u_index,
  input  logic [63:0] u_write_data,
  output logic [63:0] u_read_data
);

  logic [63:0] d0_data;
  logic [63:0] d1_data;
  logic [63:0] u0_data;
  logic [63:0] u1_data;
  logic        d_bank;
  logic        u_bank;

  // banks, function index bit 7 selects
  hpm_sram_128x64 u_d0 (
    .clk(clk),
    .enable(d_enable && !d_index[7]),
    .write(d_write),
    .address(d_index[6:0]),
    .write_data(d_write_data),
    .read_data(d0_data)
  );

  hpm_sram_128x64 u_d1 (
    .clk(clk),
    .enable(d_enable && d_index[7]),
    .write(d_write),
    .address(d_index[6:0]),
    .write_data(d_write_data),
    .read_data(d1_data)
  );

  hpm_sram_128x64 u_u0 (
    .clk(clk),
    .enable(u_enable && !u_index[7]),
    .write(u_write),
    .address(u_index[6:0]),
    .write_data(u_write_data),
    .read_data(u0_data)
  );

  hpm_sram_128x64 u_u1 (
    .clk(clk),
    .enable(u_enable && u_index[7]),
    .write(u_write),
    .address(u_index[6:0]),
    .write_data(u_write_data),
    .read_data(u1_data)
  );

  // bank select follows the address into the read cycle
  always_ff @(posedge clk) begin
    d_bank <= d_index[7];
    u_bank <= u_index[7];
  end

  // Read data is registered straight after the bank mux, because the macro
  // access takes a quarter of the cycle before the mux.
  always_ff @(posedge clk) begin
    d_read_data <= d_bank ? d1_data : d0_data;
    u_read_data <= u_bank ? u1_data : u0_data;
  end

endmodule
