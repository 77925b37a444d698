// Bench model of the kit's 256x128 macro with whole-word writes
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];
  logic [127:0] noise;

  // Output is garbage after a cycle without ce, as on the real macro
  initial begin
    noise = 128'hC6A4_A793_5BD1_E995_9E37_79B9_7F4A_7C15;
  end

  always @(posedge clk) begin
    noise <= {noise[126:0], noise[127] ^ noise[125] ^ noise[100] ^ noise[98]};
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= noise;
    end
  end

endmodule
