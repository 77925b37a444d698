// One-hot slot select that follows a FIFO pointer
module age_slot_ring #(
  parameter int SLOTS = 24
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             advance,
  output logic [SLOTS-1:0] slot
);

  logic [SLOTS-1:0] slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= SLOTS'(1);
    end else if (advance) begin
      slot_q <= {slot_q[SLOTS-2:0], slot_q[SLOTS-1]};
    end
  end

  assign slot = slot_q;

endmodule
