// Ring node of a partition. A flit that is not for us leaves on the next cycle
// with its hop count raised by one. A request for us is held while the access
// runs, then leaves as a response flit. A broadcast write runs here and the
// request flit travels on, so that every partition sees it.
module hpm_ring_node (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ring_in_valid,
  input  logic [61:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [61:0]  ring_out_data,
  output logic [2:0]   port_index,

  // register units, one-cycle strobes, answered in the next cycle
  output logic         reg_write,
  output logic [15:0]  reg_offset,
  output logic [31:0]  reg_wdata,
  output logic         classifier_write,
  input  logic         classifier_hit,
  input  logic [31:0]  classifier_rdata,
  output logic         flr_valid,
  input  logic [31:0]  flr_rdata,
  input  logic         flr_error,
  output logic         tracker_valid,
  input  logic [31:0]  tracker_rdata,
  input  logic         tracker_error,

  // downstream table slot (D words)
  output logic         down_table_request,
  output logic         down_table_write,
  output logic [7:0]   down_table_index,
  output logic [63:0]  down_table_wdata,
  input  logic         down_table_done,
  input  logic [63:0]  down_table_rdata,

  // upstream table slot (0 U words, 1 window, 2 remap)
  output logic         up_table_request,
  output logic [1:0]   up_table_select,
  output logic         up_table_write,
  output logic [8:0]   up_table_index,
  output logic [63:0]  up_table_wdata,
  input  logic         up_table_done,
  input  logic [63:0]  up_table_rdata
);

  import hpm_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    UNIT_WAIT,
    TABLE,
    REPLY
  } state_t;

  state_t      state;
  logic        flit_valid;
  logic [61:0] flit;
  logic [31:0] reply_data;
  logic        reply_error;
  logic [31:0] d_low;
  logic [31:0] u_low;
  logic [31:0] w_low;

  // flit fields
  logic [23:0] address;
  logic [31:0] data;
  logic        write;
  logic        response;
  logic [2:0]  hop;
  logic [2:0]  unit;
  logic [15:0] offset;
  logic        broadcast;
  logic [2:0]  hop_index;
  logic        for_us;

  assign address = flit[RING_ADDR_LO +: 24];
  assign data = flit[RING_DATA_LO +: 32];
  assign write = flit[RING_WRITE];
  assign response = flit[RING_RESPONSE];
  assign hop = flit[RING_HOP_LO +: 3];
  assign unit = address[ADDR_UNIT_LO +: 3];
  assign offset = {address[15:2], 2'b00};
  assign broadcast = address[ADDR_BROADCAST];

  // The controller feeds u_port3 first and the ring then runs 2, 1, 0, 4 to 7.
  assign hop_index = (hop < 3'd4) ? 3'd3 - hop : hop;

  assign for_us = !response && !address[ADDR_TOP]
                  && (broadcast ? write : (address[ADDR_PORT_LO +: 3] == hop_index));

  // table decode
  logic table_unit;
  logic table_in_range;
  logic low_half_write;

  assign table_unit = (unit == UNIT_TABLE_D) || (unit == UNIT_TABLE_U)
                      || (unit == UNIT_WINDOW) || (unit == UNIT_REMAP);
  assign table_in_range = (offset[15:11] == 5'd0);
  assign low_half_write = write && !offset[2] && (unit != UNIT_REMAP);

  // register strobes
  assign reg_write = write;
  assign reg_offset = offset;
  assign reg_wdata = data;
  assign classifier_write = (state == ACCESS) && write && (unit == UNIT_CLASSIFIER);
  assign flr_valid = (state == ACCESS) && (unit == UNIT_FLR);
  assign tracker_valid = (state == ACCESS) && (unit == UNIT_TRACKER);

  // table requests
  logic [63:0] table_wdata;

  always_comb begin
    case (unit)
      UNIT_TABLE_D: table_wdata = {data, d_low};
      UNIT_TABLE_U: table_wdata = {data, u_low};
      UNIT_WINDOW: table_wdata = {data, w_low};
      default: table_wdata = {32'd0, data};
    endcase
  end

  assign down_table_request = (state == TABLE) && (unit == UNIT_TABLE_D);
  assign down_table_write = write;
  assign down_table_index = offset[10:3];
  assign down_table_wdata = table_wdata;

  assign up_table_request = (state == TABLE) && (unit != UNIT_TABLE_D);
  assign up_table_write = write;
  assign up_table_wdata = table_wdata;

  always_comb begin
    if (unit == UNIT_REMAP) begin
      up_table_select = 2'd2;
      up_table_index = offset[10:2];
    end else if (unit == UNIT_WINDOW) begin
      up_table_select = 2'd1;
      up_table_index = {1'b0, offset[10:3]};
    end else begin
      up_table_select = 2'd0;
      up_table_index = {1'b0, offset[10:3]};
    end
  end

  logic        table_done;
  logic [63:0] table_rdata;
  logic [31:0] table_half;

  assign table_done = (unit == UNIT_TABLE_D) ? down_table_done : up_table_done;
  assign table_rdata = (unit == UNIT_TABLE_D) ? down_table_rdata : up_table_rdata;
  assign table_half = (offset[2] && (unit != UNIT_REMAP)) ? table_rdata[63:32] : table_rdata[31:0];

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      flit_valid <= 1'b0;
      ring_out_valid <= 1'b0;
      port_index <= '0;
      reply_data <= '0;
      reply_error <= 1'b0;
    end else begin
      ring_out_valid <= 1'b0;

      case (state)
        IDLE: begin
          flit_valid <= ring_in_valid;
          if (flit_valid) begin
            port_index <= hop_index;
            if (for_us) begin
              flit_valid <= 1'b0;
              state <= ACCESS;
            end else begin
              ring_out_valid <= 1'b1;
            end
          end
        end

        ACCESS: begin
          reply_data <= '0;
          reply_error <= 1'b0;
          state <= REPLY;
          case (unit)
            UNIT_CLASSIFIER,
            UNIT_FLR,
            UNIT_TRACKER: begin
              state <= UNIT_WAIT;
            end
            UNIT_TABLE_D,
            UNIT_TABLE_U,
            UNIT_WINDOW,
            UNIT_REMAP: begin
              if (!table_in_range) begin
                reply_error <= 1'b1;
              end else if (!low_half_write) begin
                state <= TABLE;
              end
            end
            default: reply_error <= 1'b1;
          endcase
        end

        UNIT_WAIT: begin
          if (unit == UNIT_CLASSIFIER) begin
            reply_error <= !classifier_hit;
            if (!write) begin
              reply_data <= classifier_rdata;
            end
          end else if (unit == UNIT_FLR) begin
            reply_error <= flr_error;
            if (!write) begin
              reply_data <= flr_rdata;
            end
          end else begin
            reply_error <= tracker_error;
            if (!write) begin
              reply_data <= tracker_rdata;
            end
          end
          state <= REPLY;
        end

        TABLE: begin
          if (table_done) begin
            if (!write) begin
              reply_data <= table_half;
            end
            state <= REPLY;
          end
        end

        REPLY: begin
          ring_out_valid <= 1'b1;
          flit_valid <= ring_in_valid;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // low halves wait here for their high half
  always_ff @(posedge clk) begin
    if ((state == ACCESS) && table_unit && table_in_range && low_half_write) begin
      case (unit)
        UNIT_TABLE_D: d_low <= data;
        UNIT_TABLE_U: u_low <= data;
        default: w_low <= data;
      endcase
    end
  end

  // The flit register loads whenever it holds nothing for us, so that the
  // late ring_in_valid pin only reaches flit_valid.
  always_ff @(posedge clk) begin
    if (((state == IDLE) && !(flit_valid && for_us)) || (state == REPLY)) begin
      flit <= ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (state == REPLY) begin
      if (broadcast) begin
        ring_out_data <= {hop + 3'd1, flit[RING_ERROR] | reply_error, 1'b0, write, data, address};
      end else begin
        ring_out_data <= {hop + 3'd1, reply_error, 1'b1, write, reply_data, address};
      end
    end else begin
      ring_out_data <= {hop + 3'd1, flit[RING_HOP_LO - 1:0]};
    end
  end

  // one flit on the ring at a time
  always_ff @(posedge clk) begin
    if (rst_n) begin
      one_flit: assert (!(ring_in_valid && (state == ACCESS || state == UNIT_WAIT || state == TABLE)));
    end
  end

endmodule
