// Small circular queue with one-hot pointers.
// An arriving item is written into the tail slot before anyone decides to
// keep it, and push only advances the tail. The entry enables therefore do
// not wait for the late push and pop decisions, which reach just the
// pointers and the count.
module age_ring_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             write,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      entry_q [DEPTH];
  logic [DEPTH-1:0]      tail_q;
  logic [DEPTH-1:0]      head_q;
  logic [COUNT_BITS-1:0] count_q;

  // tail slot is free whenever an item arrives
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && tail_q[i]) begin
        entry_q[i] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_q <= DEPTH'(1);
      head_q <= DEPTH'(1);
      count_q <= '0;
    end else begin
      if (push) begin
        tail_q <= {tail_q[DEPTH-2:0], tail_q[DEPTH-1]};
      end
      if (pop) begin
        head_q <= {head_q[DEPTH-2:0], head_q[DEPTH-1]};
      end
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // head read
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry_q[i] & {WIDTH{head_q[i]}});
    end
  end

  assign head_valid = count_q != '0;

endmodule
