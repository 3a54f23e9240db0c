package hpm_pkg;

  // word
  localparam int WORD_W = 160;
  localparam int HEADER_W = 128;

  // QM sideband fields, bit positions within the 160-bit word
  localparam int SB_KIND_LO = 128;
  localparam int SB_PORT_LO = 131;
  localparam int SB_FUNC_LO = 134;
  localparam int SB_BAR_LO = 142;
  localparam int SB_STATUS_LO = 144;
  localparam int SB_DISCARD = 147;
  localparam int SB_FIFO_CREDIT = 148;
  localparam int SB_FIFO_CREDIT_PORT_LO = 149;
  localparam int SB_TAG_CREDIT = 152;
  localparam int SB_TAG_CREDIT_PORT_LO = 153;
  localparam int SB_FINAL = 156;

  // host sideband
  localparam int HOST_DISCARD = 159;

  // kinds towards the QM
  localparam logic [2:0] KIND_CREDIT = 3'd0;
  localparam logic [2:0] KIND_REQUEST = 3'd1;
  localparam logic [2:0] KIND_COMPLETION = 3'd2;
  localparam logic [2:0] KIND_ERROR = 3'd3;
  localparam logic [2:0] KIND_FLR_DONE = 3'd4;

  // kinds from the QM
  localparam logic [2:0] KIND_MSIX = 3'd3;

  // status
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_UNMATCHED = 3'd1;
  localparam logic [2:0] STATUS_DISABLED = 3'd2;
  localparam logic [2:0] STATUS_WINDOW = 3'd3;
  localparam logic [2:0] STATUS_FENCED = 3'd4;
  localparam logic [2:0] STATUS_NO_ENTRY = 3'd5;
  localparam logic [2:0] STATUS_TIMEOUT = 3'd6;
  localparam logic [2:0] STATUS_FLR_DISCARD = 3'd7;

  // TLP types
  localparam logic [4:0] TYPE_MEMORY = 5'b00000;
  localparam logic [4:0] TYPE_CONFIG0 = 5'b00100;
  localparam logic [4:0] TYPE_MESSAGE_ID = 5'b10010;
  localparam logic [4:0] TYPE_COMPLETION = 5'b01010;

  // ring flit
  localparam int RING_W = 62;
  localparam int RING_ADDR_LO = 0;
  localparam int RING_DATA_LO = 24;
  localparam int RING_WRITE = 56;
  localparam int RING_RESPONSE = 57;
  localparam int RING_ERROR = 58;
  localparam int RING_HOP_LO = 59;

  // ring address
  localparam int ADDR_TOP = 23;
  localparam int ADDR_BROADCAST = 22;
  localparam int ADDR_PORT_LO = 19;
  localparam int ADDR_UNIT_LO = 16;

  localparam logic [2:0] UNIT_CLASSIFIER = 3'd0;
  localparam logic [2:0] UNIT_TABLE_D = 3'd1;
  localparam logic [2:0] UNIT_TABLE_U = 3'd2;
  localparam logic [2:0] UNIT_WINDOW = 3'd3;
  localparam logic [2:0] UNIT_REMAP = 3'd4;
  localparam logic [2:0] UNIT_FLR = 3'd5;
  localparam logic [2:0] UNIT_TRACKER = 3'd6;

  localparam logic [31:0] BLOCK_ID = 32'h4850_4D01;

  // flow control
  localparam int PORT_FIFO_DEPTH = 8;
  localparam int ARBITER_FIFO_DEPTH = 5;
  localparam int OWN_QUEUE_DEPTH = 4;

endpackage
