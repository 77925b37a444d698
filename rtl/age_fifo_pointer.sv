// FIFO pointer over the 48 codes 8 to 55, kept in binary and in Gray code
module age_fifo_pointer (
  input  logic       clk,
  input  logic       rst,
  input  logic       advance,
  output logic [5:0] gray
);

  localparam logic [5:0] FIRST_CODE = 6'd8;
  localparam logic [5:0] LAST_CODE = 6'd55;

  logic [5:0] code_q;
  logic [5:0] code_next;
  logic [5:0] gray_q;

  assign code_next = (code_q == LAST_CODE) ? FIRST_CODE : code_q + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      code_q <= FIRST_CODE;
      gray_q <= FIRST_CODE ^ (FIRST_CODE >> 1);
    end else if (advance) begin
      code_q <= code_next;
      gray_q <= code_next ^ (code_next >> 1);
    end
  end

  assign gray = gray_q;

endmodule
