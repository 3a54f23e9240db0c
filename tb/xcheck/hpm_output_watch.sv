// Samples a group of outputs after each rising edge of their clock
//
// Bits in ZERO_MASK must be 0 while zero_window is set. Every bit must be 0 or
// 1 while known_window is set. The bench calls report() at the end.
module hpm_output_watch #(
  parameter int    WIDTH = 1,
  parameter string NAMES = "",
  parameter logic [WIDTH-1:0] ZERO_MASK = '0
) (
  input logic             clk,
  input logic [WIDTH-1:0] value,
  input logic             known_window,
  input logic             zero_window
);

  string   names [WIDTH];
  int      unknown_samples [WIDTH];
  int      nonzero_samples [WIDTH];
  realtime first_unknown [WIDTH];
  realtime first_nonzero [WIDTH];
  int      samples;

  // NAMES lists the bits from the most significant down, separated by spaces.
  // A name such as ring_rsp_rdata[31:0] stands for each of its bits.
  initial begin
    automatic int bit_index = WIDTH - 1;
    automatic string name = "";
    for (int position = 0; position <= NAMES.len(); position++) begin
      if (position == NAMES.len() || NAMES[position] == " ") begin
        if (name.len() > 0) add_name(name, bit_index);
        name = "";
      end else begin
        name = {name, NAMES.substr(position, position)};
      end
    end
    if (bit_index != -1) $fatal(1, "hpm_output_watch: %0d names for %0d bits", WIDTH - 1 - bit_index, WIDTH);
  end

  function automatic void add_name(string name, ref int bit_index);
    int open_at = -1;
    int colon_at = -1;
    int high, low;
    for (int position = 0; position < name.len(); position++) begin
      if (name[position] == "[") open_at = position;
      if (name[position] == ":") colon_at = position;
    end
    if (open_at < 0 || colon_at < 0) begin
      if (bit_index >= 0) names[bit_index] = name;
      bit_index--;
      return;
    end
    high = name.substr(open_at + 1, colon_at - 1).atoi();
    low = name.substr(colon_at + 1, name.len() - 2).atoi();
    for (int index = high; index >= low; index--) begin
      if (bit_index >= 0) names[bit_index] = $sformatf("%s[%0d]", name.substr(0, open_at - 1), index);
      bit_index--;
    end
  endfunction

  always @(posedge clk) begin
    @(negedge clk);
    samples++;
    for (int index = 0; index < WIDTH; index++) begin
      if (known_window === 1'b1 && $isunknown(value[index])) begin
        if (unknown_samples[index] == 0) first_unknown[index] = $realtime;
        unknown_samples[index]++;
      end
      if (zero_window === 1'b1 && ZERO_MASK[index] && value[index] !== 1'b0) begin
        if (nonzero_samples[index] == 0) first_nonzero[index] = $realtime;
        nonzero_samples[index]++;
      end
    end
  end

  function automatic int report(string group);
    int failed = 0;
    for (int index = WIDTH - 1; index >= 0; index--) begin
      if (unknown_samples[index] > 0) begin
        failed++;
        $display("XCHECK FAIL %s %s unknown in %0d samples from %0t", group, names[index],
                 unknown_samples[index], first_unknown[index]);
      end
      if (nonzero_samples[index] > 0) begin
        failed++;
        $display("XCHECK FAIL %s %s not 0 in reset in %0d samples from %0t", group, names[index],
                 nonzero_samples[index], first_nonzero[index]);
      end
    end
    $display("%s: %0d outputs, %0d samples, %0d failures", group, WIDTH, samples, failed);
    return failed;
  endfunction

endmodule
