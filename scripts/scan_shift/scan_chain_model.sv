// Shift behaviour of one scan chain of a hardened partition
module scan_chain_model #(
  parameter int LENGTH = 2,
  parameter bit FALLING = 1'b0
) (
  input  logic clock,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out
);

  // Every stage inverts, as the scan flops have only QN
  logic [LENGTH-1:0] stages;

  if (FALLING) begin : fall
    always @(negedge clock)
      stages <= scan_en ? ~{stages[LENGTH-2:0], scan_in} : 'x;
  end else begin : rise
    always @(posedge clock)
      stages <= scan_en ? ~{stages[LENGTH-2:0], scan_in} : 'x;
  end

  assign scan_out = stages[LENGTH-1];

endmodule
