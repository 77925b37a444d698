// Dequantizer and sparse expander stage of the unpacker
module age_row_decode (
  input  logic         clk,
  input  logic         clear,
  input  logic         fetch_valid,
  input  logic [127:0] fetch_bytes,
  input  logic         fetch_sparse,
  input  logic [7:0]   fetch_code,
  input  logic [20:0]  fetch_setup,
  input  logic [1:0]   fetch_row,
  input  logic [10:0]  fetch_block,
  output logic         decoded_valid,
  output logic [127:0] decoded_data,
  output logic [1:0]   decoded_row,
  output logic [10:0]  decoded_block
);

  logic [127:0] dense_values;
  logic [127:0] sparse_values;

  age_dequant_row u_dequant (
    .elements(fetch_bytes[63:0]),
    .setup   (fetch_setup[18:0]),
    .values  (dense_values)
  );

  age_sparse_expand u_expand (
    .present      (fetch_code),
    .ranks        (fetch_setup),
    .packed_values(fetch_bytes),
    .values       (sparse_values)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    decoded_data <= fetch_sparse ? sparse_values : dense_values;
    decoded_row <= fetch_row;
    decoded_block <= fetch_block;
  end

endmodule
