// Block scanner of the unpacker
//
// The scanner walks the blocks of each segment one block ahead of the row
// sequencer. It takes the header and the first block's scale or bitmap from
// the HEAD slot, and each further block's leading bytes once they are in the
// window. It hands over where the first row ends and the set bits of the
// other bitmap bytes, then works out where the next block starts. A segment
// that ends before a block's leading bytes arrive is left there.
module age_block_scanner
  import age_pkg::*;
(
  input  logic         clk,
  input  logic         clear,
  output logic [3:0]   scan_segment,
  input  logic         scan_segment_exists,
  input  logic [3:0]   scan_segment_base,
  input  logic [3:0]   scan_flits_after,
  input  logic         scan_closed_after,
  input  logic         next_segment_exists,
  input  logic [3:0]   next_segment_base,
  input  logic [3:0]   write_slot,
  output logic [7:0]   scan_select,
  output logic [2:0]   scan_byte,
  input  logic [63:0]  scan_slot,
  input  logic [31:0]  scan_bytes,
  output logic [3:0]   scan_need,
  output logic         block_valid,
  input  logic         block_take,
  output logic [3:0]   block_segment,
  output logic [3:0]   block_base,
  output logic         block_sparse,
  output logic [10:0]  block_index,
  output logic [31:0]  block_code,
  output logic [7:0]   block_anchor0,
  output logic [7:0]   block_anchor1,
  output logic [11:0]  block_counts
);

  typedef enum logic [2:0] {
    SCAN_START,
    SCAN_READ,
    SCAN_ADVANCE,
    SCAN_NEXT,
    SCAN_SETUP
  } scan_state_t;

  scan_state_t state;
  logic [3:0]  base;
  logic        sparse;
  logic [4:0]  blocks_left;
  logic [10:0] block;
  logic [7:0]  offset;
  logic [31:0] code;
  logic [7:0]  row_origin;
  logic [7:0]  first_end;
  logic [5:0]  later_ones;
  logic [3:0]  segment_flits;
  logic        segment_closed;
  logic [3:0]  start_base;
  logic [3:0]  start_next;
  logic [7:0]  start_select;
  logic [7:0]  next_select;
  logic [7:0]  segment_select;
  logic [7:0]  write_select;
  logic        segment_done;
  logic [2:0]  lead_slot;
  logic        lead_crosses;
  logic [4:0]  lead_flit;
  logic        lead_present;
  logic        header_sparse;
  logic [4:0]  header_blocks;
  logic [3:0]  last_flit;
  logic [3:0]  need_flit;
  logic [3:0]  byte_ones [4];

  // Set bits of a byte, added as a tree
  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int i = 0; i < 4; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    ones = {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  // Own segment's state
  // The scanner keeps its segment's table entry as it will be after each
  // cycle's write. After a move to the next segment the copy is a cycle
  // late, which only the start state sees, and it does not use it.
  always_ff @(posedge clk) begin
    segment_flits <= scan_flits_after;
    segment_closed <= scan_closed_after;
  end

  // First slot of the segment to start
  // We keep the HEAD slot of the scanner's segment in a register to take
  // the segment table off the header read. Until that HEAD is written, it
  // can only land in the slot the intake writes next.
  assign next_select = 8'd1 << next_segment_base[2:0];
  assign segment_select = 8'd1 << scan_segment_base[2:0];
  assign write_select = 8'd1 << write_slot[2:0];

  always_comb begin
    if (segment_done) begin
      start_next = next_segment_exists ? next_segment_base : write_slot;
      start_select = next_segment_exists ? next_select : write_select;
    end else begin
      start_next = scan_segment_exists ? scan_segment_base : write_slot;
      start_select = scan_segment_exists ? segment_select : write_select;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      start_base <= 4'd0;
    end else begin
      start_base <= start_next;
    end
  end

  // Leading bytes of the current block
  // A sparse block is read once its bitmap is in, an FP8 block once its
  // scale is in. The slot to read and the flit that must be in are set up
  // a cycle ahead, and the window is addressed straight from a register.
  assign lead_present = lead_flit < {1'b0, segment_flits};
  assign header_sparse = scan_slot[HDR_FORMAT_BIT];
  assign header_blocks = scan_slot[HDR_BLOCKS_LSB +: 5];
  assign scan_byte = offset[2:0];
  assign lead_slot = base[2:0] + offset[5:3];
  assign lead_crosses = sparse && offset[2] && offset[1:0] != 2'b00;

  always_ff @(posedge clk) begin
    if (clear) begin
      scan_select <= 8'd1;
    end else if (state == SCAN_START || segment_done) begin
      scan_select <= start_select;
    end else if (state == SCAN_SETUP) begin
      scan_select <= 8'd1 << lead_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCAN_SETUP) begin
      lead_flit <= offset[7:3] + {4'd0, lead_crosses};
    end
  end

  // Oldest slot the scanner may still read
  assign last_flit = segment_flits - 4'd1;
  assign need_flit = (offset[7:3] < {1'b0, last_flit}) ? offset[6:3] : last_flit;

  always_comb begin
    if (state != SCAN_START) begin
      scan_need = base + need_flit;
    end else if (scan_segment_exists) begin
      scan_need = start_base;
    end else begin
      scan_need = write_slot;
    end
  end

  // Row ends
  // Row q takes the bytes after anchor q up to anchor q+1, where anchor 0 is
  // the last byte of the scale or bitmap. An FP8 row takes eight bytes, as
  // four two-byte values would.
  for (genvar i = 0; i < 4; i++) begin : g_count
    assign byte_ones[i] = sparse ? ones(code[8*i +: 8]) : 4'd4;
  end

  assign block_valid = state == SCAN_ADVANCE;
  assign block_segment = scan_segment;
  assign block_base = base;
  assign block_sparse = sparse;
  assign block_index = block;
  assign block_code = code;
  assign block_anchor0 = row_origin;
  assign block_anchor1 = row_origin + {3'b000, byte_ones[0], 1'b0};
  assign block_counts = {byte_ones[3], byte_ones[2], byte_ones[1]};

  // Walk
  always_comb begin
    case (state)
      SCAN_READ: segment_done = !lead_present && segment_closed;
      SCAN_NEXT: segment_done = blocks_left == 5'd0;
      default: segment_done = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= SCAN_START;
      scan_segment <= 4'd0;
    end else begin
      if (segment_done) begin
        scan_segment <= scan_segment + 4'd1;
      end
      case (state)
        SCAN_START: begin
          if (scan_segment_exists && header_blocks == 5'd0) begin
            state <= SCAN_NEXT;
          end else if (scan_segment_exists) begin
            state <= SCAN_ADVANCE;
          end
        end
        SCAN_READ: begin
          if (lead_present) begin
            state <= SCAN_ADVANCE;
          end else if (segment_closed) begin
            state <= SCAN_START;
          end
        end
        SCAN_ADVANCE: begin
          if (block_take) begin
            state <= SCAN_NEXT;
          end
        end
        SCAN_NEXT: begin
          if (segment_done) begin
            state <= SCAN_START;
          end else begin
            state <= SCAN_SETUP;
          end
        end
        default: begin
          state <= SCAN_READ;
        end
      endcase
    end
  end

  // Block fields
  always_ff @(posedge clk) begin
    if (state == SCAN_START) begin
      base <= start_base;
      sparse <= header_sparse;
      blocks_left <= header_blocks;
      block <= {1'b0, scan_slot[HDR_FIRST_LSB +: 10]};
      offset <= 8'd4;
      code <= scan_slot[63:32];
      row_origin <= header_sparse ? 8'd7 : 8'd4;
    end else if (state == SCAN_READ) begin
      code <= scan_bytes;
      row_origin <= sparse ? offset + 8'd3 : offset;
    end else if (state == SCAN_ADVANCE) begin
      first_end <= block_anchor1;
      later_ones <= {2'b00, byte_ones[1]} + {2'b00, byte_ones[2]} + {2'b00, byte_ones[3]};
      if (block_take) begin
        blocks_left <= blocks_left - 5'd1;
      end
    end else if (state == SCAN_NEXT) begin
      block <= block + 11'd4;
      offset <= first_end + {1'b0, later_ones, 1'b0} + 8'd1;
    end
  end

endmodule
