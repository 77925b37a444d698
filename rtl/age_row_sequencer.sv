// Row sequencer of the unpacker
//
// The sequencer holds the block handed over by the scanner and issues its
// rows in order, one a cycle, each once the byte that ends it is in the
// window. It works out the later row ends from the bitmap counts in its first
// cycle with the block, before row 1 can need them. An issued row is read in
// the next two cycles, first its three slots and then its bytes. When the
// segment ends short of a row, the rest of the block is dropped, and as its
// last row never issues, none of the block is landed.
module age_row_sequencer (
  input  logic         clk,
  input  logic         clear,
  input  logic         block_valid,
  output logic         block_take,
  input  logic [3:0]   block_segment,
  input  logic [3:0]   block_base,
  input  logic         block_sparse,
  input  logic [10:0]  block_index,
  input  logic [31:0]  block_code,
  input  logic [7:0]   block_anchor0,
  input  logic [7:0]   block_anchor1,
  input  logic [11:0]  block_counts,
  output logic         busy,
  output logic [3:0]   row_segment,
  input  logic [3:0]   scan_flits_after,
  input  logic         scan_closed_after,
  input  logic [3:0]   row_flits_after,
  input  logic         row_closed_after,
  output logic         row_need_valid,
  output logic [3:0]   row_need,
  output logic [7:0]   row_select,
  input  logic [183:0] row_slots,
  output logic         fetch_valid,
  output logic [127:0] fetch_bytes,
  output logic         fetch_sparse,
  output logic [7:0]   fetch_code,
  output logic [20:0]  fetch_setup,
  output logic [1:0]   fetch_row,
  output logic [10:0]  fetch_block
);

  logic [3:0]  base;
  logic        sparse;
  logic [10:0] block;
  logic [31:0] code;
  logic [7:0]  anchors [5];
  logic [11:0] counts;
  logic [4:0]  ones2;
  logic [4:0]  ones3;
  logic [5:0]  ones4;
  logic [1:0]  row;
  logic [7:0]  start;
  logic [3:0]  row_present;
  logic [3:0]  segment_flits;
  logic        segment_closed;
  logic        present;
  logic        issue;
  logic        drop;
  logic        release_block;
  logic        read_valid;
  logic [5:0]  read_start;
  logic [2:0]  read_byte;
  logic        align_valid;
  logic [183:0] align_slots;
  logic [7:0]  align_select;
  logic        align_sparse;
  logic [7:0]  align_code;
  logic [1:0]  align_row;
  logic [10:0] align_block;
  logic [127:0] aligned;
  logic [18:0] scale_setup;
  logic [2:0]  rank;
  logic [20:0] ranks;
  logic        read_sparse;
  logic [7:0]  read_code;
  logic [1:0]  read_row;
  logic [10:0] read_block;

  // Current row
  // Each row's end is compared with the written flits before the row is
  // picked, which keeps the compare off the row select.
  assign start = anchors[{1'b0, row}] + 8'd1;

  for (genvar q = 0; q < 4; q++) begin : g_present
    assign row_present[q] = anchors[q+1][7:3] < {1'b0, segment_flits};
  end

  assign present = row_present[row];
  assign issue = busy && present;
  assign drop = busy && !present && segment_closed;
  assign release_block = drop || (issue && row == 2'd3);
  assign block_take = !busy || release_block;

  // Oldest slot still to be read
  assign row_need_valid = busy;
  assign row_need = base + ((start[7:3] < 5'd8) ? start[6:3] : 4'd8);

  // Own segment's state
  // The sequencer keeps its own copy of its segment's table entry, taken as
  // the entry will be after each cycle's write. The row checks then do not
  // wait for the table lookup.
  always_ff @(posedge clk) begin
    if (block_take && block_valid) begin
      segment_flits <= scan_flits_after;
      segment_closed <= scan_closed_after;
    end else begin
      segment_flits <= row_flits_after;
      segment_closed <= row_closed_after;
    end
  end

  // Block handover
  always_ff @(posedge clk) begin
    if (clear) begin
      busy <= 1'b0;
    end else if (block_take) begin
      busy <= block_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (block_take && block_valid) begin
      row_segment <= block_segment;
      base <= block_base;
      sparse <= block_sparse;
      block <= block_index;
      code <= block_code;
      anchors[0] <= block_anchor0;
      anchors[1] <= block_anchor1;
      counts <= block_counts;
      row <= 2'd0;
    end else if (issue) begin
      row <= row + 2'd1;
    end
  end

  // Later row ends
  assign ones2 = {1'b0, counts[3:0]};
  assign ones3 = {1'b0, counts[3:0]} + {1'b0, counts[7:4]};
  assign ones4 = {2'b00, counts[3:0]} + {2'b00, counts[7:4]} + {2'b00, counts[11:8]};

  always_ff @(posedge clk) begin
    anchors[2] <= anchors[1] + {2'b00, ones2, 1'b0};
    anchors[3] <= anchors[1] + {2'b00, ones3, 1'b0};
    anchors[4] <= anchors[1] + {1'b0, ones4, 1'b0};
  end

  // Slot read
  assign read_start = {base[2:0], 3'b000} + start[5:0];

  always_ff @(posedge clk) begin
    if (clear) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      row_select <= 8'd1 << read_start[5:3];
      read_byte <= read_start[2:0];
      read_sparse <= sparse;
      read_code <= sparse ? code[{row, 3'b000} +: 8] : code[7:0];
      read_row <= row;
      read_block <= block;
    end
  end

  // Byte alignment
  always_ff @(posedge clk) begin
    if (clear) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= read_valid;
    end
  end

  // The wide row registers load every cycle and are qualified by their
  // valid bit, which keeps an enable off their hundreds of flops.
  always_ff @(posedge clk) begin
    align_slots <= row_slots;
    align_select <= 8'd1 << read_byte;
    align_sparse <= read_sparse;
    align_code <= read_code;
    align_row <= read_row;
    align_block <= read_block;
  end

  always_comb begin
    aligned = '0;
    for (int i = 0; i < 8; i++) begin
      aligned = aligned | (align_select[i] ? align_slots[8*i +: 128] : 128'd0);
    end
  end

  // Row setup
  // The part of the conversion that depends only on the scale or bitmap
  // byte is done here, beside the alignment. For a sparse row that is the
  // rank of each element among the set bits.
  age_fp8_scale u_scale (
    .scale(align_code),
    .setup(scale_setup)
  );

  always_comb begin
    rank = 3'd0;
    for (int i = 1; i < 8; i++) begin
      rank = rank + {2'b00, align_code[i-1]};
      ranks[3*(i-1) +: 3] = rank;
    end
  end

  // Fetched row
  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bytes <= aligned;
    fetch_setup <= align_sparse ? ranks : {2'b00, scale_setup};
    fetch_sparse <= align_sparse;
    fetch_code <= align_code;
    fetch_row <= align_row;
    fetch_block <= align_block;
  end

endmodule
