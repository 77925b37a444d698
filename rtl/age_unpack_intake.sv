// Flit intake of the unpacker
//
// We register every popped flit and classify it in the next cycle against
// the open segment. A flit that belongs to a segment is written into the
// byte window, with a new segment entry for a HEAD. Cuts, aborts and
// protocol errors close the open segment and raise one-cycle pulses.
module age_unpack_intake
  import age_pkg::*;
(
  input  logic        clk,
  input  logic        clear,
  input  logic        flit_valid,
  input  logic [71:0] flit_data,
  output logic        flit_ready,
  input  logic        room,
  output logic        write_valid,
  output logic        write_head,
  output logic [3:0]  write_index,
  output logic [63:0] write_data,
  output logic        segment_close,
  output logic        error_protocol,
  output logic        error_abort,
  output logic        seen_cut
);

  logic        held;
  logic        consume;
  logic [71:0] held_flit;
  logic        open;
  logic [3:0]  next_index;
  logic [7:0]  code;
  logic        is_head;
  logic        is_body;
  logic        is_tail;
  logic        is_abort;
  logic        is_cut;
  logic        tail_due;
  logic        head_starts;
  logic        body_writes;
  logic        tail_writes;
  logic        abort_closes;
  logic        head_cuts;
  logic        code_cuts;
  logic        cut;
  logic        protocol_fault;

  // Input register
  // The held flit moves on whenever the window has a free slot. The input
  // register thus buffers a ninth flit in front of the window.
  assign consume = held && room;
  assign flit_ready = !clear && (!held || room);

  always_ff @(posedge clk) begin
    if (clear) begin
      held <= 1'b0;
    end else if (flit_ready) begin
      held <= flit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flit_valid && flit_ready) begin
      held_flit <= flit_data;
    end
  end

  // Classification
  assign code = held_flit[71:64];
  assign is_head = code == CTL_HEAD;
  assign is_body = code == CTL_BODY;
  assign is_tail = code == CTL_TAIL;
  assign is_abort = code == CTL_ABORT;
  assign is_cut = code == CTL_CUT;
  assign tail_due = next_index == 4'd8;

  // A HEAD cuts an open segment at any flit, flit 8 included.
  assign head_starts = consume && is_head;
  assign body_writes = consume && open && is_body && !tail_due;
  assign tail_writes = consume && open && is_tail && tail_due;
  assign head_cuts = head_starts && open;
  assign code_cuts = consume && open && is_cut;
  assign cut = head_cuts || code_cuts;
  assign abort_closes = consume && open && !head_starts && !body_writes && !tail_writes && !is_cut;
  assign protocol_fault = consume && !head_starts && !body_writes && !tail_writes && !(open && (is_abort || is_cut));

  // Window write
  assign write_valid = head_starts || body_writes || tail_writes;
  assign write_head = head_starts;
  assign write_index = head_starts ? 4'd0 : next_index;
  assign write_data = held_flit[63:0];
  assign segment_close = cut || tail_writes || abort_closes;

  // Segment state
  always_ff @(posedge clk) begin
    if (clear) begin
      open <= 1'b0;
      next_index <= 4'd0;
    end else if (head_starts) begin
      open <= 1'b1;
      next_index <= 4'd1;
    end else if (body_writes) begin
      next_index <= next_index + 4'd1;
    end else if (tail_writes || abort_closes || code_cuts) begin
      open <= 1'b0;
    end
  end

  // Error pulses
  always_ff @(posedge clk) begin
    if (clear) begin
      error_protocol <= 1'b0;
      error_abort <= 1'b0;
      seen_cut <= 1'b0;
    end else begin
      error_protocol <= protocol_fault;
      error_abort <= abort_closes;
      seen_cut <= cut;
    end
  end

endmodule
