// Shared constants of the link format
package age_pkg;

  // FIFO and segments
  localparam int FIFO_DEPTH = 24;
  localparam int SEGMENT_FLITS = 9;
  localparam int SEGMENT_BYTES = 72;
  localparam int PAYLOAD_BYTES = 68;
  localparam int MAX_BLOCKS = 17;
  localparam int CREDIT_UNIT = 4;
  localparam int FORWARD_CREDIT = 9;
  localparam int OWN_CREDIT = 18;
  localparam int STORE_SEGMENTS = 28;
  localparam int WINDOW_BLOCKS = 512;

  // Control codes on lanes 71:64
  localparam logic [7:0] CTL_IDLE = 8'h00;
  localparam logic [7:0] CTL_HEAD = 8'h01;
  localparam logic [7:0] CTL_BODY = 8'h02;
  localparam logic [7:0] CTL_TAIL = 8'h03;
  localparam logic [7:0] CTL_ABORT = 8'h04;
  localparam logic [7:0] CTL_CUT = 8'h05;
  localparam logic [7:0] CTL_LINKDOWN = 8'h80;

  // Credit codes
  localparam logic [7:0] CRD_IDLE = 8'h00;
  localparam logic [7:0] CRD_RETURN = 8'h41;
  localparam logic [7:0] CRD_GRANT = 8'h86;
  localparam logic [7:0] CRD_LINKDOWN = 8'hC0;

  // Header fields
  localparam int HDR_ORIGIN_LSB = 0;
  localparam int HDR_FORMAT_BIT = 5;
  localparam int HDR_HOPS_LSB = 6;
  localparam int HDR_BLOCKS_LSB = 11;
  localparam int HDR_FIRST_LSB = 16;

  // Format values
  localparam logic FORMAT_FP8 = 1'b0;
  localparam logic FORMAT_SPARSE = 1'b1;

endpackage
