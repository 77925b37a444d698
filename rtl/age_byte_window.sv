// Byte window of the unpacker
//
// The window holds up to eight flits of the landing stream in slots that are
// written in order and never shifted, and a byte is found by its slot and
// byte offset. A small table keeps, for each segment still in use, its first
// slot, how many of its flits have been written and whether it has ended.
// Slots are freed behind the oldest one that the block scanner or the row
// sequencer may still read.
module age_byte_window (
  input  logic         clk,
  input  logic         clear,
  input  logic         write_valid,
  input  logic         write_head,
  input  logic [3:0]   write_index,
  input  logic [63:0]  write_data,
  input  logic         segment_close,
  output logic         room,
  output logic [3:0]   write_slot,
  input  logic [3:0]   segment_oldest,
  input  logic [3:0]   scan_segment,
  output logic         scan_segment_exists,
  output logic [3:0]   scan_segment_base,
  output logic         next_segment_exists,
  output logic [3:0]   next_segment_base,
  input  logic [2:0]   row_segment,
  output logic [3:0]   scan_flits_after,
  output logic         scan_closed_after,
  output logic [3:0]   row_flits_after,
  output logic         row_closed_after,
  input  logic [3:0]   scan_need,
  input  logic         row_need_valid,
  input  logic [3:0]   row_need,
  input  logic [7:0]   scan_select,
  input  logic [2:0]   scan_byte,
  output logic [63:0]  scan_slot,
  output logic [31:0]  scan_bytes,
  input  logic [7:0]   row_select,
  output logic [183:0] row_slots
);

  localparam int SLOTS = 8;

  logic [63:0]  slot_data [SLOTS];
  logic [3:0]   free_slot;
  logic [3:0]   free_next;
  logic         slot_room;
  logic         segment_room;
  logic [3:0]   slots_used;
  logic [3:0]   segment_base [SLOTS];
  logic [3:0]   segment_flits [SLOTS];
  logic         segment_closed [SLOTS];
  logic [3:0]   segment_next;
  logic [3:0]   next_segment;
  logic [2:0]   segment_top;
  logic [2:0]   segment_entry;
  logic [3:0]   segments_used;
  logic [3:0]   scan_need_held;
  logic [3:0]   row_need_held;
  logic         row_need_held_valid;
  logic [3:0]   scan_distance;
  logic [3:0]   row_distance;
  logic [7:0]   scan_second_select;
  logic [23:0]  scan_next;
  logic [87:0]  scan_pair;
  logic [7:0]   row_second_select;
  logic [7:0]   row_third_select;
  logic [63:0]  row_first;
  logic [63:0]  row_second;
  logic [55:0]  row_third;

  // Room for the intake
  // Positions count to 16 for the 8 slots to tell a full window from an
  // empty one. Room is registered from the next pointers, which keeps the
  // slot write enable short. The segment table check looks one cycle back
  // and leaves one entry spare for that.
  assign slots_used = (write_slot + {3'd0, write_valid}) - free_next;
  assign segments_used = segment_next - segment_oldest;

  always_ff @(posedge clk) begin
    if (clear) begin
      slot_room <= 1'b1;
      segment_room <= 1'b1;
    end else begin
      slot_room <= slots_used < 4'd8;
      segment_room <= segments_used < 4'd7;
    end
  end

  assign room = slot_room && segment_room;

  // Slot writes
  always_ff @(posedge clk) begin
    if (write_valid) begin
      slot_data[write_slot[2:0]] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      write_slot <= 4'd0;
    end else if (write_valid) begin
      write_slot <= write_slot + 4'd1;
    end
  end

  // Segment table
  assign segment_top = segment_next[2:0] - 3'd1;
  assign segment_entry = write_head ? segment_next[2:0] : segment_top;

  always_ff @(posedge clk) begin
    if (write_head) begin
      segment_base[segment_next[2:0]] <= write_slot;
    end
    if (write_valid) begin
      segment_flits[segment_entry] <= write_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      segment_next <= 4'd0;
    end else if (write_head) begin
      segment_next <= segment_next + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_close) begin
      segment_closed[segment_top] <= 1'b1;
    end
    if (write_head) begin
      segment_closed[segment_next[2:0]] <= 1'b0;
    end
  end

  function automatic logic segment_after(input logic [2:0] entry, input logic closed);
    if (write_head && segment_next[2:0] == entry) begin
      segment_after = 1'b0;
    end else if (segment_close && segment_top == entry) begin
      segment_after = 1'b1;
    end else begin
      segment_after = closed;
    end
  endfunction

  // Segment lookups
  assign scan_segment_exists = scan_segment != segment_next;
  assign scan_segment_base = segment_base[scan_segment[2:0]];
  assign next_segment = scan_segment + 4'd1;
  assign next_segment_exists = next_segment != segment_next;
  assign next_segment_base = segment_base[next_segment[2:0]];

  // Entries as they will be after this cycle's write, for the scanner and
  // the sequencer to register
  assign scan_flits_after = (write_valid && segment_entry == scan_segment[2:0]) ? write_index + 4'd1 : segment_flits[scan_segment[2:0]];
  assign scan_closed_after = segment_after(scan_segment[2:0], segment_closed[scan_segment[2:0]]);
  assign row_flits_after = (write_valid && segment_entry == row_segment) ? write_index + 4'd1 : segment_flits[row_segment];
  assign row_closed_after = segment_after(row_segment, segment_closed[row_segment]);

  // Freeing slots
  // The needs are registered before they are compared, and a slot is freed
  // two cycles after the last reader has moved past it. Every need lies
  // within 15 positions ahead of the free slot, which keeps the distances
  // unambiguous.
  always_ff @(posedge clk) begin
    if (clear) begin
      scan_need_held <= 4'd0;
      row_need_held <= 4'd0;
      row_need_held_valid <= 1'b0;
    end else begin
      scan_need_held <= scan_need;
      row_need_held <= row_need;
      row_need_held_valid <= row_need_valid;
    end
  end

  assign scan_distance = scan_need_held - free_slot;
  assign row_distance = row_need_held - free_slot;

  assign free_next = (row_need_held_valid && row_distance < scan_distance) ? row_need_held : scan_need_held;

  always_ff @(posedge clk) begin
    if (clear) begin
      free_slot <= 4'd0;
    end else begin
      free_slot <= free_next;
    end
  end

  // Read ports
  // Slots are selected by one-hot words to let each select line drive an
  // eighth of the read multiplexer. The following slots take the same word
  // rotated. A row starts anywhere in its first slot and takes at most 16
  // bytes, and the last byte of its third slot is never needed.
  assign scan_second_select = {scan_select[SLOTS-2:0], scan_select[SLOTS-1]};
  assign row_second_select = {row_select[SLOTS-2:0], row_select[SLOTS-1]};
  assign row_third_select = {row_select[SLOTS-3:0], row_select[SLOTS-1:SLOTS-2]};

  always_comb begin
    scan_slot = '0;
    scan_next = '0;
    row_first = '0;
    row_second = '0;
    row_third = '0;
    for (int i = 0; i < SLOTS; i++) begin
      scan_slot = scan_slot | (scan_select[i] ? slot_data[i] : 64'd0);
      scan_next = scan_next | (scan_second_select[i] ? slot_data[i][23:0] : 24'd0);
      row_first = row_first | (row_select[i] ? slot_data[i] : 64'd0);
      row_second = row_second | (row_second_select[i] ? slot_data[i] : 64'd0);
      row_third = row_third | (row_third_select[i] ? slot_data[i][55:0] : 56'd0);
    end
  end

  assign scan_pair = {scan_next, scan_slot};
  assign scan_bytes = scan_pair[{1'b0, scan_byte, 3'b000} +: 32];
  assign row_slots = {row_third, row_second, row_first};

endmodule
