// Lane capture and FIFO write request on rx_clk.
// The lanes go straight into plain capture flops, and the next cycle turns a
// non-idle flit into a write. LINKDOWN on the control lanes and the rx side
// reset leave as one level for clk_core. The write pointer is cleared two
// cycles into a reset, so the read side is already held when the Gray
// pointer jumps back to its first code.
module age_rx_capture (
  input  logic        rx_clk,
  input  logic        rst,
  input  logic [71:0] rx_lanes,
  output logic        write_valid,
  output logic [71:0] write_data,
  output logic        pointer_clear,
  output logic        link_down
);

  import age_pkg::*;

  logic [71:0] capture_q;
  logic [1:0]  clear_delay_q;
  logic        link_down_q;
  logic [7:0]  control;
  logic        link_down_code;
  logic        blocked;

  always_ff @(posedge rx_clk) begin
    capture_q <= rx_lanes;
  end

  assign control = capture_q[71:64];
  assign link_down_code = control == CTL_LINKDOWN;
  assign blocked = rst || (|clear_delay_q);

  // reset delay and link state
  always_ff @(posedge rx_clk) begin
    clear_delay_q <= {clear_delay_q[0], rst};
    link_down_q <= blocked || link_down_code;
  end

  assign pointer_clear = clear_delay_q[1];
  assign link_down = link_down_q;

  // write request
  assign write_valid = !blocked && control != CTL_IDLE && !link_down_code;
  assign write_data = capture_q;

endmodule
