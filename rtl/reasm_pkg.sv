// Shared widths, codes and register addresses of the reassembly engine.
package reasm_pkg;

  // BEAT AND DESCRIPTOR
  localparam int DATA_BITS = 256;
  localparam int KEEP_BITS = 32;
  localparam int DESC_BITS = 64;
  localparam int FLOW_BITS = 10;
  localparam int SLOT_BITS = 8;
  localparam int SEQ_BITS = 32;
  localparam int LENGTH_BITS = 14;

  localparam int DESC_FLOW_LSB = 0;
  localparam int DESC_SEQ_LSB = 10;
  localparam int DESC_LENGTH_LSB = 42;
  localparam int DESC_KIND_LSB = 56;
  localparam int DESC_PORT_LSB = 59;

  // packet kinds
  localparam logic [2:0] KIND_DATA = 3'd0;
  localparam logic [2:0] KIND_OPEN = 3'd1;
  localparam logic [2:0] KIND_CLOSE = 3'd2;
  localparam logic [2:0] KIND_CONFIG_WRITE = 3'd3;
  localparam logic [2:0] KIND_CONFIG_READ = 3'd4;

  // config descriptor fields
  localparam int CONFIG_TARGET_LSB = 0;
  localparam int CONFIG_ADDRESS_LSB = 10;
  localparam int CONFIG_TAG_LSB = 18;
  localparam int CONFIG_TAG_BITS = 12;
  localparam logic [2:0] TARGET_RELEASE = 3'd4;

  // ingress target tag: bank 0 to 3, or the release for config targets 4 to 7
  localparam logic [2:0] TAG_RELEASE = 3'd4;
  localparam logic [1:0] RELEASE_CONFIG_BANK = 2'd1;   // forwards release config on its punt class

  // punt reason codes
  localparam logic [3:0] REASON_CONFIG = 4'd0;
  localparam logic [3:0] REASON_WINDOW = 4'd1;
  localparam logic [3:0] REASON_HOLES = 4'd2;
  localparam logic [3:0] REASON_NO_CELL = 4'd3;
  localparam logic [3:0] REASON_WALK = 4'd4;
  localparam logic [3:0] REASON_SLOW = 4'd5;
  localparam logic [3:0] REASON_FLUSH = 4'd6;
  localparam logic [3:0] REASON_CLOSED = 4'd7;
  localparam logic [3:0] REASON_ALERT = 4'd8;
  localparam logic [3:0] REASON_CONFLICT = 4'd9;

  // config answer status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_UNKNOWN_ADDRESS = 2'd1;
  localparam logic [1:0] STATUS_NO_TARGET = 2'd2;

  // bank registers
  localparam logic [7:0] BANK_POLICY = 8'h00;
  localparam logic [7:0] BANK_SEGMENTS = 8'h01;
  localparam logic [7:0] BANK_PUNTS = 8'h02;
  localparam logic [7:0] BANK_ALERTS = 8'h03;
  localparam logic [7:0] BANK_STALE_BYTES = 8'h04;
  localparam logic [7:0] BANK_DROPPED = 8'h05;
  localparam logic [7:0] BANK_FREE_EVEN = 8'h06;
  localparam logic [7:0] BANK_FREE_ODD = 8'h07;

  // release registers
  localparam logic [7:0] RELEASE_RUNS = 8'h00;
  localparam logic [7:0] RELEASE_RETURNS = 8'h01;
  localparam logic [7:0] RELEASE_DROPPED_RETURNS = 8'h02;
  localparam logic [7:0] RELEASE_SCRATCH = 8'h03;

  // CREDITS AND LIMITS
  localparam int INGRESS_CREDITS = 20;
  localparam int OB_CREDITS_NEAR = 4;   // banks 1 and 3, straight into the release
  localparam int OB_CREDITS_FAR = 6;    // banks 0 and 2, through a neighbour's feedthrough
  localparam int OB_RUN_WAIT = 2;       // more run credits, for the state read in the release
  localparam int RELEASE_ANSWER_DEPTH = 2;
  localparam int RUN_CAP = 16;
  localparam int WALK_LIMIT = 8;
  localparam int RESET_DELAY = 3;

  // outbound classes
  localparam logic OB_CLASS_RUN = 1'b0;
  localparam logic OB_CLASS_PUNT = 1'b1;

  // ob_info bit 6 marks a release config request forwarded on the punt class
  localparam int OB_INFO_REQUEST = 6;

  // punt_tuser layout
  localparam int TUSER_BITS = 72;
  localparam int TUSER_FLOW_LSB = 0;
  localparam int TUSER_SEQ_LSB = 10;
  localparam int TUSER_REASON_LSB = 42;
  localparam int TUSER_PORT_LSB = 46;
  localparam int TUSER_SOURCE_LSB = 48;
  localparam int TUSER_ADDRESS_LSB = 51;
  localparam int TUSER_TAG_LSB = 59;

  // hole-list window: offset width for 3 to 6 holes
  function automatic int offset_bits(input int holes);
    case (holes)
      3: offset_bits = 16;
      4: offset_bits = 14;
      5: offset_bits = 13;
      default: offset_bits = 11;
    endcase
  endfunction

endpackage
