// Credit codes from the receive side back to the upstream tile.
// While the channel's receive side is in reset or the control lanes show
// LINKDOWN, the FIFO is drained and rx_credit carries LINKDOWN. Once both
// have cleared and the FIFO is empty, one GRANT goes out, and after that
// every fourth freed slot sends a RETURN.
module age_link_rx (
  input  logic       clk,
  input  logic       rst,
  input  logic       link_down_rx,
  input  logic       fifo_empty,
  input  logic       slot_freed,
  output logic       flush,
  output logic [7:0] rx_credit
);

  import age_pkg::*;

  logic       link_down;
  logic       granted_q;
  logic [1:0] freed_q;
  logic [7:0] credit_q;

  age_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_link_down_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (link_down_rx),
    .sync_out (link_down)
  );

  assign flush = link_down || !granted_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      granted_q <= 1'b0;
      freed_q <= '0;
      credit_q <= CRD_LINKDOWN;
    end else if (flush) begin
      granted_q <= !link_down && fifo_empty;
      freed_q <= '0;
      credit_q <= (!link_down && fifo_empty) ? CRD_GRANT : CRD_LINKDOWN;
    end else begin
      freed_q <= freed_q + 2'(slot_freed);
      credit_q <= (slot_freed && freed_q == 2'd3) ? CRD_RETURN : CRD_IDLE;
    end
  end

  assign rx_credit = credit_q;

endmodule
