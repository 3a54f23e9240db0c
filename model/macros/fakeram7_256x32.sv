// Behavioural model of the 256 x 32 SRAM macro, for simulation only
module fakeram7_256x32 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [31:0]  wd_in,
  output logic [31:0]  rd_out
);

  logic [31:0] storage [256];

  // A write leaves the read port unknown, so that no design can count on it.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        storage[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= storage[addr_in];
      end
    end
  end

endmodule
