// Configuration registers and gather control on clk_core. A register write
// arrives from the ring node as a held address and value with a request
// toggle, and is applied once when the synchronized toggle differs from our
// acknowledge. Every readable register goes back in one held word with a
// second toggle pair. The start command waits behind a chunk load and is
// ignored while any channel injects, and local writes stop while it is due.
module age_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_side_rst,

  input  logic        write_request,
  input  logic [5:0]  write_address,
  input  logic [8:0]  write_value,
  output logic        write_acknowledge,

  output logic        status_request,
  input  logic        status_acknowledge,
  output logic [27:0] held_config,
  output logic [9:0]  held_status,
  output logic [19:0] held_segments,
  output logic [19:0] held_errors,

  output logic [4:0]  tile,
  output logic [4:0]  hops,
  output logic        format,
  output logic [8:0]  base,
  output logic [7:0]  xbar,

  output logic        inject_start,
  output logic        clear_errors,
  input  logic [3:0]  inject_busy,
  input  logic        loading,
  input  logic [19:0] segments,

  input  logic [15:0] channel_errors,
  input  logic        bank_conflict,
  input  logic        store_full,
  input  logic        odd_chunk,
  input  logic        window_error,

  input  logic        chunk_open,
  input  logic        chunk_open_next,
  output logic        write_block_next
);

  localparam logic [5:0] REG_COMMAND = 6'h01;
  localparam logic [5:0] REG_TILE = 6'h02;
  localparam logic [5:0] REG_HOPS = 6'h03;
  localparam logic [5:0] REG_FORMAT = 6'h04;
  localparam logic [5:0] REG_BASE = 6'h05;
  localparam logic [5:0] REG_XBAR = 6'h06;

  logic        handshake_rst;
  logic        request_sync;
  logic        acknowledge_q;
  logic        apply;
  logic        start_command;
  logic        clear_command;

  logic        status_acknowledge_sync;
  logic        status_request_q;

  logic        start_pending_q;
  logic        start_pending_next;
  logic        inject_start_q;
  logic        clear_errors_q;
  logic        busy_any;
  logic        go;
  logic [3:0]  busy_q;
  logic [3:0]  done_q;
  logic [3:0]  sticky_q;

  // Either reset clears our half of both handshakes
  assign handshake_rst = rst | cfg_side_rst;

  // Register writes
  age_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_request_sync (
    .clk      (clk),
    .rst      (handshake_rst),
    .async_in (write_request),
    .sync_out (request_sync)
  );

  assign apply = request_sync ^ acknowledge_q;

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
    end
  end

  assign write_acknowledge = acknowledge_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile <= 5'd0;
      hops <= 5'd30;
      format <= 1'b0;
      base <= 9'd0;
      xbar <= 8'hE4;
    end else if (apply) begin
      if (write_address == REG_TILE) begin
        tile <= write_value[4:0];
      end
      if (write_address == REG_HOPS) begin
        hops <= write_value[4:0];
      end
      if (write_address == REG_FORMAT) begin
        format <= write_value[0];
      end
      if (write_address == REG_BASE) begin
        base <= write_value[8:0];
      end
      if (write_address == REG_XBAR) begin
        xbar <= write_value[7:0];
      end
    end
  end

  assign start_command = apply & (write_address == REG_COMMAND) & write_value[0];
  assign clear_command = apply & (write_address == REG_COMMAND) & write_value[1];

  // Start, held behind a chunk load
  assign busy_any = inject_start_q | (|inject_busy);
  assign go = start_pending_q & ~chunk_open & ~loading & ~busy_any;
  assign start_pending_next = ~go & (start_pending_q | (start_command & ~busy_any));

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending_q <= 1'b0;
      inject_start_q <= 1'b0;
      busy_q <= '0;
      done_q <= '0;
    end else begin
      start_pending_q <= start_pending_next;
      inject_start_q <= go;
      busy_q <= inject_busy;
      done_q <= go ? 4'd0 : done_q | (busy_q & ~inject_busy);
    end
  end

  assign inject_start = inject_start_q;

  // Beats of an open chunk still come in while its start waits
  assign write_block_next = go | busy_any | (start_pending_next & ~chunk_open_next);

  // Sticky errors of the top, set wins over clear
  always_ff @(posedge clk) begin
    if (rst) begin
      sticky_q <= '0;
      clear_errors_q <= 1'b0;
    end else begin
      sticky_q <= (sticky_q & ~{4{clear_command}}) | {window_error, odd_chunk, store_full, bank_conflict};
      clear_errors_q <= clear_command;
    end
  end

  assign clear_errors = clear_errors_q;

  // Status word
  age_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_status_sync (
    .clk      (clk),
    .rst      (handshake_rst),
    .async_in (status_acknowledge),
    .sync_out (status_acknowledge_sync)
  );

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      status_request_q <= 1'b0;
    end else if (status_acknowledge_sync == status_request_q) begin
      status_request_q <= ~status_request_q;
    end
  end

  always_ff @(posedge clk) begin
    if (status_acknowledge_sync == status_request_q) begin
      held_config <= {xbar, base, format, hops, tile};
      held_status <= {start_pending_q, loading, done_q, inject_busy};
      held_segments <= segments;
      held_errors <= {sticky_q, channel_errors};
    end
  end

  assign status_request = status_request_q;

endmodule
