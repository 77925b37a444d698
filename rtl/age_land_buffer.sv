// Landing buffer of the unpacker
//
// Rows 0 to 2 of a block are held until row 3 arrives, which shows that the
// whole block was in. Row 3 is landed at once and the held rows in the
// three cycles after it. The next block cannot complete before then, and
// each of its rows overwrites a held row in the cycle that row is landed or
// later. A block outside the window is not landed and raises error_window.
module age_land_buffer
  import age_pkg::*;
(
  input  logic         clk,
  input  logic         clear,
  input  logic         decoded_valid,
  input  logic [127:0] decoded_data,
  input  logic [1:0]   decoded_row,
  input  logic [10:0]  decoded_block,
  output logic         land_valid,
  output logic [10:0]  land_row,
  output logic [127:0] land_data,
  output logic         error_window
);

  localparam int BLOCK_BITS = $clog2(WINDOW_BLOCKS);

  logic [127:0]          held_rows [3];
  logic                  complete;
  logic                  in_window;
  logic                  replay;
  logic [1:0]            replay_row;
  logic [BLOCK_BITS-1:0] replay_block;
  logic                  land_pending;

  assign complete = decoded_valid && decoded_row == 2'd3;
  assign in_window = decoded_block < 11'(WINDOW_BLOCKS);

  // Held rows
  always_ff @(posedge clk) begin
    if (decoded_valid && decoded_row != 2'd3) begin
      held_rows[decoded_row] <= decoded_data;
    end
  end

  // Replay of the held rows
  always_ff @(posedge clk) begin
    if (clear) begin
      replay <= 1'b0;
      replay_row <= 2'd0;
    end else if (complete && in_window) begin
      replay <= 1'b1;
      replay_row <= 2'd0;
    end else if (replay) begin
      replay <= replay_row != 2'd2;
      replay_row <= replay_row + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (complete && in_window) begin
      replay_block <= decoded_block[BLOCK_BITS-1:0];
    end
  end

  // Landing register
  // A row that is still registered when flush or reset rises is not shown.
  always_ff @(posedge clk) begin
    if (clear) begin
      land_pending <= 1'b0;
    end else begin
      land_pending <= (complete && in_window) || replay;
    end
  end

  always_ff @(posedge clk) begin
    if (complete && in_window) begin
      land_row <= {decoded_block[BLOCK_BITS-1:0], 2'd3};
      land_data <= decoded_data;
    end else if (replay) begin
      land_row <= {replay_block, replay_row};
      land_data <= held_rows[replay_row];
    end
  end

  assign land_valid = land_pending && !clear;

  // Window errors
  always_ff @(posedge clk) begin
    if (clear) begin
      error_window <= 1'b0;
    end else begin
      error_window <= complete && !in_window;
    end
  end

endmodule
