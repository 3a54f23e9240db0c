// Small single-clock FIFO of 2^POINTER_W words, registers for storage
module hpm_sync_fifo #(
  parameter int WIDTH = 160,
  parameter int POINTER_W = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic             full,
  output logic [POINTER_W:0] count
);

  logic [WIDTH-1:0] storage [2 ** POINTER_W];

  // Pointers carry a wrap bit, so that a late push or pop only steps its own
  // pointer and the count is taken from the registers.
  logic [POINTER_W:0] write_pointer;
  logic [POINTER_W:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign count = write_pointer - read_pointer;
  assign empty = (write_pointer == read_pointer);
  assign full = (count[POINTER_W] == 1'b1);

  // The free slot at the write pointer is written every cycle, so the push
  // only moves the pointer. A push into a full FIFO is never allowed, not
  // even beside a pop.
  always_ff @(posedge clk) begin
    if (!full) begin
      storage[write_pointer[POINTER_W-1:0]] <= push_data;
    end
  end

  assign head_data = storage[read_pointer[POINTER_W-1:0]];

  // usage
  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_overflow: assert (!(push && full));
      no_underflow: assert (!(pop && empty));
    end
  end

endmodule
