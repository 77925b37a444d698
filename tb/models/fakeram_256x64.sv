// Bench model of the kit's 256x64 macro with whole-word writes
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];
  logic [63:0] noise;

  // Output is garbage after a cycle without ce, as on the real macro
  initial begin
    noise = 64'h9E37_79B9_7F4A_7C15;
  end

  always @(posedge clk) begin
    noise <= {noise[62:0], noise[63] ^ noise[62] ^ noise[60] ^ noise[59]};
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
