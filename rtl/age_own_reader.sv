// Reader of the own segments from the channel's compressed store.
// After inject_start it streams store words 9s to 9s+8 of every own segment
// s into a four-word buffer, a store word arriving the cycle after its read.
// When the packer cuts the segment that is going out, the buffer and the
// reads in flight are dropped and reading starts again at its first word,
// so the segment is sent again whole before the next one.
module age_own_reader (
  input  logic        clk,
  input  logic        rst,

  // injection control
  input  logic        inject_start,
  input  logic [4:0]  inject_segments,
  output logic        inject_busy,

  // store port
  output logic        store_ce,
  output logic [7:0]  store_addr,
  input  logic [63:0] store_rdata,

  // words to the packer
  input  logic        pop,
  input  logic        restart,
  output logic        word_valid,
  output logic        word_first,
  output logic        word_last,
  output logic [63:0] word_data
);

  import age_pkg::*;

  localparam int BUFFER_WORDS = 4;
  localparam logic [7:0] SEGMENT_WORDS = 8'(SEGMENT_FLITS);

  // injection state
  logic       busy_q;
  logic [4:0] segments_q;
  logic [4:0] send_segment_q;
  logic [7:0] send_base_q;
  logic [4:0] issue_segment_q;
  logic [3:0] issue_word_q;
  logic [7:0] issue_addr_q;
  logic [2:0] occupancy_q;
  logic       start;
  logic       issue;
  logic       issue_last;

  // store read pipeline
  logic       read_q;
  logic       read_first_q;
  logic       read_last_q;
  logic [7:0] read_addr_q;
  logic       return_q;
  logic       return_first_q;
  logic       return_last_q;

  // word buffer
  logic        buffer_push;
  logic [65:0] buffer_head;

  assign start = inject_start && !busy_q;
  assign issue = busy_q && issue_segment_q != segments_q
                 && occupancy_q != 3'(BUFFER_WORDS) && !restart;
  assign issue_last = issue_word_q == 4'(SEGMENT_FLITS - 1);

  // busy until the last segment has gone out whole
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      segments_q <= '0;
    end else if (start) begin
      busy_q <= 1'b1;
      segments_q <= inject_segments;
    end else if (busy_q && send_segment_q == segments_q) begin
      busy_q <= 1'b0;
    end
  end

  // segment being sent
  always_ff @(posedge clk) begin
    if (rst || start) begin
      send_segment_q <= '0;
      send_base_q <= '0;
    end else if (pop && word_last) begin
      send_segment_q <= send_segment_q + 5'd1;
      send_base_q <= send_base_q + SEGMENT_WORDS;
    end
  end

  // read issue
  always_ff @(posedge clk) begin
    if (rst || start) begin
      issue_segment_q <= '0;
      issue_word_q <= '0;
      issue_addr_q <= '0;
    end else if (restart) begin
      issue_segment_q <= send_segment_q;
      issue_word_q <= '0;
      issue_addr_q <= send_base_q;
    end else if (issue) begin
      issue_segment_q <= issue_segment_q + 5'(issue_last);
      issue_word_q <= issue_last ? 4'd0 : issue_word_q + 4'd1;
      issue_addr_q <= issue_addr_q + 8'd1;
    end
  end

  // Words issued and not yet taken. The pop of this cycle is not counted,
  // which still lets four words carry one read a cycle.
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      occupancy_q <= '0;
    end else begin
      occupancy_q <= occupancy_q + 3'(issue) - 3'(pop);
    end
  end

  // store read and return
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      return_q <= 1'b0;
    end else begin
      read_q <= issue;
      return_q <= read_q && !restart;
    end
  end

  always_ff @(posedge clk) begin
    read_first_q <= issue_word_q == 4'd0;
    read_last_q <= issue_last;
    read_addr_q <= issue_addr_q;
    return_first_q <= read_first_q;
    return_last_q <= read_last_q;
  end

  assign store_ce = read_q;
  assign store_addr = read_addr_q;

  // word buffer
  assign buffer_push = return_q && !restart;

  age_ring_queue #(.DEPTH(BUFFER_WORDS), .WIDTH(66)) u_buffer (
    .clk       (clk),
    .rst       (rst || restart),
    .write     (return_q),
    .push      (buffer_push),
    .push_data ({return_first_q, return_last_q, store_rdata}),
    .pop       (pop),
    .head_valid(word_valid),
    .head_data (buffer_head)
  );

  assign word_first = buffer_head[65];
  assign word_last = buffer_head[64];
  assign word_data = buffer_head[63:0];
  assign inject_busy = busy_q;

endmodule
