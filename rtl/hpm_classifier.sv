// Header classifier: maps a host request header to one of the port's functions.
// In the R1 cycle we compare the address with every PF BAR and VF aperture
// (masked equality only) and the target routing ID with every PF and VF range.
// In the R2 cycle the lowest PF and BAR wins and the function index is formed,
// which the downstream pipeline registers in R2 with the winner's size. The
// per-PF registers sit behind clock gates because firmware writes them rarely.
module hpm_classifier (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // register access
  input  logic         reg_write,
  input  logic [15:0]  reg_offset,
  input  logic [31:0]  reg_wdata,
  output logic         reg_hit,
  output logic [31:0]  reg_rdata,
  input  logic [3:0]   vf_enable_clear,

  // headers in R0 and R1
  input  logic [127:0] r0_header,
  input  logic [127:0] r1_header,

  // R2 cycle results
  output logic         match,
  output logic [7:0]   function_index,
  output logic [1:0]   bar,
  output logic [5:0]   size
);

  import hpm_pkg::*;

  // register file view
  logic        pf_enable [4];
  logic        vf_enable [4];
  logic [5:0]  num_vfs [4];
  logic [1:0]  stride_log2 [4];
  logic [15:0] pf_rid [4];
  logic [15:0] first_vf_offset [4];
  logic [63:0] bar_base [4][4];
  logic [5:0]  bar_size [4][4];

  // register decode
  logic [1:0] reg_pf;
  logic [3:0] reg_index;
  logic       offset_hit;

  assign reg_pf = reg_offset[7:6];
  assign reg_index = reg_offset[5:2];
  assign offset_hit = (reg_offset[15:8] == 8'd0) && (reg_index < 4'd14);

  // registers, one clock gate each
  for (genvar pf = 0; pf < 4; pf++) begin : g_pf
    logic selected;
    logic ctrl_write;
    logic rid_write;
    logic ctrl_clk;
    logic rid_clk;
    logic pf_enable_q;
    logic vf_enable_q;
    logic [5:0] num_vfs_q;
    logic [1:0] stride_log2_q;
    logic [15:0] pf_rid_q;
    logic [15:0] first_vf_offset_q;

    assign selected = reg_write && offset_hit && (reg_pf == 2'(pf));
    assign ctrl_write = selected && (reg_index == 4'd0);
    assign rid_write = selected && (reg_index == 4'd1);

    hpm_clock_gate u_ctrl_gate (
      .clk(clk),
      .enable(ctrl_write || vf_enable_clear[pf] || !rst_n),
      .test_enable(test_mode),
      .gated_clk(ctrl_clk)
    );

    // An FLR of the PF clears VF Enable even when a write lands in the same cycle.
    always_ff @(posedge ctrl_clk) begin
      if (!rst_n) begin
        pf_enable_q <= 1'b0;
        vf_enable_q <= 1'b0;
        num_vfs_q <= '0;
        stride_log2_q <= '0;
      end else begin
        if (ctrl_write) begin
          pf_enable_q <= reg_wdata[0];
          num_vfs_q <= reg_wdata[13:8];
          stride_log2_q <= reg_wdata[17:16];
        end
        if (vf_enable_clear[pf]) begin
          vf_enable_q <= 1'b0;
        end else if (ctrl_write) begin
          vf_enable_q <= reg_wdata[1];
        end
      end
    end

    hpm_clock_gate u_rid_gate (
      .clk(clk),
      .enable(rid_write || !rst_n),
      .test_enable(test_mode),
      .gated_clk(rid_clk)
    );

    always_ff @(posedge rid_clk) begin
      if (!rst_n) begin
        pf_rid_q <= '0;
        first_vf_offset_q <= '0;
      end else begin
        pf_rid_q <= reg_wdata[15:0];
        first_vf_offset_q <= reg_wdata[31:16];
      end
    end

    assign pf_enable[pf] = pf_enable_q;
    assign vf_enable[pf] = vf_enable_q;
    assign num_vfs[pf] = num_vfs_q;
    assign stride_log2[pf] = stride_log2_q;
    assign pf_rid[pf] = pf_rid_q;
    assign first_vf_offset[pf] = first_vf_offset_q;

    // BAR registers: base low, base high and size at 3 words per BAR
    for (genvar b = 0; b < 4; b++) begin : g_bar
      logic low_write;
      logic high_write;
      logic size_write;
      logic low_clk;
      logic high_clk;
      logic size_clk;
      logic [19:0] base_low_q;
      logic [31:0] base_high_q;
      logic [5:0] size_q;

      assign low_write = selected && (reg_index == 4'(2 + 3 * b));
      assign high_write = selected && (reg_index == 4'(3 + 3 * b));
      assign size_write = selected && (reg_index == 4'(4 + 3 * b));

      hpm_clock_gate u_low_gate (
        .clk(clk),
        .enable(low_write || !rst_n),
        .test_enable(test_mode),
        .gated_clk(low_clk)
      );

      hpm_clock_gate u_high_gate (
        .clk(clk),
        .enable(high_write || !rst_n),
        .test_enable(test_mode),
        .gated_clk(high_clk)
      );

      hpm_clock_gate u_size_gate (
        .clk(clk),
        .enable(size_write || !rst_n),
        .test_enable(test_mode),
        .gated_clk(size_clk)
      );

      always_ff @(posedge low_clk) begin
        if (!rst_n) begin
          base_low_q <= '0;
        end else begin
          base_low_q <= reg_wdata[31:12];
        end
      end

      always_ff @(posedge high_clk) begin
        if (!rst_n) begin
          base_high_q <= '0;
        end else begin
          base_high_q <= reg_wdata;
        end
      end

      always_ff @(posedge size_clk) begin
        if (!rst_n) begin
          size_q <= '0;
        end else begin
          size_q <= reg_wdata[5:0];
        end
      end

      assign bar_base[pf][b] = {base_high_q, base_low_q, 12'd0};
      assign bar_size[pf][b] = size_q;
    end
  end

  // register read, answered one cycle after the offset
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (reg_index)
      4'd0: begin
        read_data[0] = pf_enable[reg_pf];
        read_data[1] = vf_enable[reg_pf];
        read_data[13:8] = num_vfs[reg_pf];
        read_data[17:16] = stride_log2[reg_pf];
      end
      4'd1: read_data = {first_vf_offset[reg_pf], pf_rid[reg_pf]};
      4'd2: read_data = bar_base[reg_pf][0][31:0];
      4'd3: read_data = bar_base[reg_pf][0][63:32];
      4'd4: read_data[5:0] = bar_size[reg_pf][0];
      4'd5: read_data = bar_base[reg_pf][1][31:0];
      4'd6: read_data = bar_base[reg_pf][1][63:32];
      4'd7: read_data[5:0] = bar_size[reg_pf][1];
      4'd8: read_data = bar_base[reg_pf][2][31:0];
      4'd9: read_data = bar_base[reg_pf][2][63:32];
      4'd10: read_data[5:0] = bar_size[reg_pf][2];
      4'd11: read_data = bar_base[reg_pf][3][31:0];
      4'd12: read_data = bar_base[reg_pf][3][63:32];
      4'd13: read_data[5:0] = bar_size[reg_pf][3];
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    reg_hit <= offset_hit;
    reg_rdata <= read_data;
  end

  // Derived values load in the cycle after any register write, so that the
  // R1 compares start from registers rather than from adders and shifters.
  logic        derive;
  logic        derive_clk;
  logic [15:0] first_vf_rid [4];
  logic [53:12] vf_limit [4][2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      derive <= 1'b0;
    end else begin
      derive <= reg_write || (vf_enable_clear != 4'd0);
    end
  end

  hpm_clock_gate u_derive_gate (
    .clk(clk),
    .enable(derive || !rst_n),
    .test_enable(test_mode),
    .gated_clk(derive_clk)
  );

  // A VF slot below NumVFs is an aperture offset below NumVFs x 2^s. Sizes
  // start at 4 KiB, so the limit has no bits below 12.
  always_ff @(posedge derive_clk) begin
    for (int pf = 0; pf < 4; pf++) begin
      if (!rst_n) begin
        first_vf_rid[pf] <= '0;
        vf_limit[pf][0] <= '0;
        vf_limit[pf][1] <= '0;
      end else begin
        first_vf_rid[pf] <= pf_rid[pf] + first_vf_offset[pf];
        vf_limit[pf][0] <= 42'((54'(num_vfs[pf]) << bar_size[pf][2]) >> 12);
        vf_limit[pf][1] <= 42'((54'(num_vfs[pf]) << bar_size[pf][3]) >> 12);
      end
    end
  end

  logic unused_header_bits;
  assign unused_header_bits = ^{reg_offset[1:0], r0_header[63:30], r0_header[23:0], r1_header[63:30],
                                r1_header[28:0], r0_header[97:96], r1_header[97:96]};

  // R0 header fields
  logic [4:0]  r0_type;
  logic        r0_memory;
  logic        r0_id_routed;
  logic [63:0] r0_address;
  logic [15:0] r0_target;

  assign r0_type = r0_header[28:24];
  assign r0_memory = (r0_type == TYPE_MEMORY);
  assign r0_id_routed = (r0_type == TYPE_CONFIG0) || (r0_type == TYPE_MESSAGE_ID);
  assign r0_target = r0_header[95:80];

  always_comb begin
    if (r0_header[29]) begin
      r0_address = {r0_header[95:64], r0_header[127:98], 2'b00};
    end else begin
      r0_address = {32'd0, r0_header[95:66], 2'b00};
    end
  end

  // R1 compares
  logic [3:0][3:0] bar_hit;
  logic [3:0]      pf_rid_hit;
  logic [3:0]      vf_rid_hit;
  logic [3:0][5:0] vf_rid_slot;

  logic [3:0][3:0] r1_bar_hit;
  logic [3:0]      r1_pf_rid_hit;
  logic [3:0]      r1_vf_rid_hit;
  logic [3:0][5:0] r1_vf_rid_slot;

  for (genvar pf = 0; pf < 4; pf++) begin : g_compare
    logic [15:0] vf_distance;
    logic [15:0] vf_step;
    logic        stride_aligned;

    // Masked equality only: the base is aligned to the BAR (or to 64 VF
    // regions), so no subtractor is needed on the 64-bit address.
    for (genvar b = 0; b < 4; b++) begin : g_bar
      logic [63:0] keep;
      logic        region_hit;

      always_comb begin
        for (int i = 0; i < 64; i++) begin
          if (b < 2) begin
            keep[i] = (7'(i) >= {1'b0, bar_size[pf][b]});
          end else begin
            keep[i] = (7'(i) >= {1'b0, bar_size[pf][b]} + 7'd6);
          end
        end
      end

      assign region_hit = ((r0_address ^ bar_base[pf][b]) & keep) == 64'd0;

      if (b < 2) begin : g_pf_bar
        assign bar_hit[pf][b] = r0_memory && region_hit && pf_enable[pf];
      end else begin : g_vf_bar
        logic in_range;

        // The aperture base has no bits below s + 6, and region_hit clears
        // every bit above, so the XOR is the offset into the aperture.
        assign in_range = (r0_address[53:12] ^ bar_base[pf][b][53:12]) < vf_limit[pf][b - 2];
        assign bar_hit[pf][b] = r0_memory && region_hit && pf_enable[pf] && vf_enable[pf] && in_range;
      end
    end

    // routing ID of VF n is RID + offset + (n - 1) x stride
    assign vf_distance = r0_target - first_vf_rid[pf];
    assign vf_step = vf_distance >> stride_log2[pf];
    assign stride_aligned = (vf_distance & ~(16'hFFFF << stride_log2[pf])) == 16'd0;

    assign pf_rid_hit[pf] = r0_id_routed && pf_enable[pf] && (r0_target == pf_rid[pf]);
    assign vf_rid_hit[pf] = r0_id_routed && pf_enable[pf] && vf_enable[pf] && stride_aligned
                            && (vf_step < {10'd0, num_vfs[pf]});
    assign vf_rid_slot[pf] = vf_step[5:0];
  end

  always_ff @(posedge clk) begin
    r1_bar_hit <= bar_hit;
    r1_pf_rid_hit <= pf_rid_hit;
    r1_vf_rid_hit <= vf_rid_hit;
    r1_vf_rid_slot <= vf_rid_slot;
  end

  // R2 cycle: lowest PF wins, then PF BAR 0, PF BAR 1, VF BAR 0, VF BAR 1
  logic [5:0]  winner_size;
  logic        winner_vf_bar;
  logic [63:0] r1_address;
  logic [5:0]  aperture_slot;

  always_comb begin
    match = 1'b0;
    function_index = '0;
    bar = '0;
    winner_size = '0;
    winner_vf_bar = 1'b0;
    for (int pf = 3; pf >= 0; pf--) begin
      if (r1_vf_rid_hit[pf]) begin
        match = 1'b1;
        function_index = {2'(pf), r1_vf_rid_slot[pf] + 6'd1};
        bar = '0;
        winner_vf_bar = 1'b0;
      end
      if (r1_pf_rid_hit[pf]) begin
        match = 1'b1;
        function_index = {2'(pf), 6'd0};
        bar = '0;
        winner_vf_bar = 1'b0;
      end
      for (int b = 3; b >= 0; b--) begin
        if (r1_bar_hit[pf][b]) begin
          match = 1'b1;
          function_index = {2'(pf), 6'd0};
          bar = 2'(b);
          winner_size = bar_size[pf][b];
          winner_vf_bar = (b >= 2);
        end
      end
    end
    if (winner_vf_bar) begin
      function_index[5:0] = aperture_slot + 6'd1;
    end
  end

  // VF slot from the winner's size
  always_comb begin
    if (r1_header[29]) begin
      r1_address = {r1_header[95:64], r1_header[127:98], 2'b00};
    end else begin
      r1_address = {32'd0, r1_header[95:66], 2'b00};
    end
    aperture_slot = 6'(r1_address >> winner_size);
  end

  assign size = winner_size;

endmodule
