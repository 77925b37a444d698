// Unpacker, dequantizer and sparse expander of a channel
//
// Flits from the landing pointer are written whole into a byte window of
// eight slots. A block scanner finds each block's scale or bitmap and the
// offsets of its rows, and a row sequencer reads the rows from the window
// one a cycle. Rows are turned into eight BF16 values and held until their
// block is complete, then landed with their window row.
module age_unpacker (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         flit_valid,
  input  logic [71:0]  flit_data,
  output logic         flit_ready,
  output logic         land_valid,
  output logic [10:0]  land_row,
  output logic [127:0] land_data,
  output logic         error_protocol,
  output logic         error_abort,
  output logic         error_window,
  output logic         seen_cut
);

  logic         clear;
  logic         room;
  logic         write_valid;
  logic         write_head;
  logic [3:0]   write_index;
  logic [63:0]  write_data;
  logic         segment_close;
  logic [3:0]   write_slot;
  logic [3:0]   segment_oldest;
  logic [3:0]   scan_segment;
  logic         scan_segment_exists;
  logic [3:0]   scan_segment_base;
  logic         next_segment_exists;
  logic [3:0]   next_segment_base;
  logic [3:0]   row_segment;
  logic [3:0]   scan_flits_after;
  logic         scan_closed_after;
  logic [3:0]   row_flits_after;
  logic         row_closed_after;
  logic [3:0]   scan_need;
  logic         row_need_valid;
  logic [3:0]   row_need;
  logic [7:0]   scan_select;
  logic [2:0]   scan_byte;
  logic [63:0]  scan_slot;
  logic [31:0]  scan_bytes;
  logic [7:0]   row_select;
  logic [183:0] row_slots;
  logic         block_valid;
  logic         block_take;
  logic [3:0]   block_segment;
  logic [3:0]   block_base;
  logic         block_sparse;
  logic [10:0]  block_index;
  logic [31:0]  block_code;
  logic [7:0]   block_anchor0;
  logic [7:0]   block_anchor1;
  logic [11:0]  block_counts;
  logic         busy;
  logic         fetch_valid;
  logic [127:0] fetch_bytes;
  logic         fetch_sparse;
  logic [7:0]   fetch_code;
  logic [20:0]  fetch_setup;
  logic [1:0]   fetch_row;
  logic [10:0]  fetch_block;
  logic         decoded_valid;
  logic [127:0] decoded_data;
  logic [1:0]   decoded_row;
  logic [10:0]  decoded_block;

  assign clear = rst || flush;

  // The sequencer's segment is never newer than the scanner's.
  assign segment_oldest = busy ? row_segment : scan_segment;

  age_unpack_intake u_intake (
    .clk           (clk),
    .clear         (clear),
    .flit_valid    (flit_valid),
    .flit_data     (flit_data),
    .flit_ready    (flit_ready),
    .room          (room),
    .write_valid   (write_valid),
    .write_head    (write_head),
    .write_index   (write_index),
    .write_data    (write_data),
    .segment_close (segment_close),
    .error_protocol(error_protocol),
    .error_abort   (error_abort),
    .seen_cut      (seen_cut)
  );

  age_byte_window u_window (
    .clk                (clk),
    .clear              (clear),
    .write_valid        (write_valid),
    .write_head         (write_head),
    .write_index        (write_index),
    .write_data         (write_data),
    .segment_close      (segment_close),
    .room               (room),
    .write_slot         (write_slot),
    .segment_oldest     (segment_oldest),
    .scan_segment       (scan_segment),
    .scan_segment_exists(scan_segment_exists),
    .scan_segment_base  (scan_segment_base),
    .next_segment_exists(next_segment_exists),
    .next_segment_base  (next_segment_base),
    .row_segment        (row_segment[2:0]),
    .scan_flits_after   (scan_flits_after),
    .scan_closed_after  (scan_closed_after),
    .row_flits_after    (row_flits_after),
    .row_closed_after   (row_closed_after),
    .scan_need          (scan_need),
    .row_need_valid     (row_need_valid),
    .row_need           (row_need),
    .scan_select        (scan_select),
    .scan_byte          (scan_byte),
    .scan_slot          (scan_slot),
    .scan_bytes         (scan_bytes),
    .row_select         (row_select),
    .row_slots          (row_slots)
  );

  age_block_scanner u_scanner (
    .clk                (clk),
    .clear              (clear),
    .scan_segment       (scan_segment),
    .scan_segment_exists(scan_segment_exists),
    .scan_segment_base  (scan_segment_base),
    .scan_flits_after   (scan_flits_after),
    .scan_closed_after  (scan_closed_after),
    .next_segment_exists(next_segment_exists),
    .next_segment_base  (next_segment_base),
    .write_slot         (write_slot),
    .scan_select        (scan_select),
    .scan_byte          (scan_byte),
    .scan_slot          (scan_slot),
    .scan_bytes         (scan_bytes),
    .scan_need          (scan_need),
    .block_valid        (block_valid),
    .block_take         (block_take),
    .block_segment      (block_segment),
    .block_base         (block_base),
    .block_sparse       (block_sparse),
    .block_index        (block_index),
    .block_code         (block_code),
    .block_anchor0      (block_anchor0),
    .block_anchor1      (block_anchor1),
    .block_counts       (block_counts)
  );

  age_row_sequencer u_sequencer (
    .clk               (clk),
    .clear             (clear),
    .block_valid       (block_valid),
    .block_take        (block_take),
    .block_segment     (block_segment),
    .block_base        (block_base),
    .block_sparse      (block_sparse),
    .block_index       (block_index),
    .block_code        (block_code),
    .block_anchor0     (block_anchor0),
    .block_anchor1     (block_anchor1),
    .block_counts      (block_counts),
    .busy              (busy),
    .row_segment       (row_segment),
    .scan_flits_after  (scan_flits_after),
    .scan_closed_after (scan_closed_after),
    .row_flits_after   (row_flits_after),
    .row_closed_after  (row_closed_after),
    .row_need_valid    (row_need_valid),
    .row_need          (row_need),
    .row_select        (row_select),
    .row_slots         (row_slots),
    .fetch_valid       (fetch_valid),
    .fetch_bytes       (fetch_bytes),
    .fetch_sparse      (fetch_sparse),
    .fetch_code        (fetch_code),
    .fetch_setup       (fetch_setup),
    .fetch_row         (fetch_row),
    .fetch_block       (fetch_block)
  );

  age_row_decode u_decode (
    .clk          (clk),
    .clear        (clear),
    .fetch_valid  (fetch_valid),
    .fetch_bytes  (fetch_bytes),
    .fetch_sparse (fetch_sparse),
    .fetch_code   (fetch_code),
    .fetch_setup  (fetch_setup),
    .fetch_row    (fetch_row),
    .fetch_block  (fetch_block),
    .decoded_valid(decoded_valid),
    .decoded_data (decoded_data),
    .decoded_row  (decoded_row),
    .decoded_block(decoded_block)
  );

  age_land_buffer u_land (
    .clk          (clk),
    .clear        (clear),
    .decoded_valid(decoded_valid),
    .decoded_data (decoded_data),
    .decoded_row  (decoded_row),
    .decoded_block(decoded_block),
    .land_valid   (land_valid),
    .land_row     (land_row),
    .land_data    (land_data),
    .error_window (error_window)
  );

endmodule
