// Register ring node on cfg_clk with the mirror of the core registers.
// Every beat is passed on two cycles later. A command beat with hop 0 and
// done clear, followed by its data beat, is marked done, and the data beat is
// replaced by the mirror's value for a read, or passed and sent to the core as
// a held write with a request toggle. Writes closer than 8 cycles, or while the previous one is
// still open, are dropped and flagged in CFG_ERR, and so are writes that
// meet a core reset.
module age_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_side_rst,

  input  logic        rr_in_valid,
  input  logic [31:0] rr_in_data,
  output logic        rr_out_valid,
  output logic [31:0] rr_out_data,

  output logic        write_request,
  output logic [5:0]  write_address,
  output logic [8:0]  write_value,
  input  logic        write_acknowledge,

  input  logic        status_request,
  output logic        status_acknowledge,
  input  logic [27:0] held_config,
  input  logic [9:0]  held_status,
  input  logic [19:0] held_segments,
  input  logic [19:0] held_errors
);

  localparam logic [31:0] ID_VALUE = 32'hA6E0_0001;
  localparam logic [5:0] REG_COMMAND = 6'h01;

  logic        command_beat;
  logic        data_beat;
  logic        command_q;
  logic [1:0]  op;
  logic        op_known;
  logic        done;
  logic [4:0]  hop;
  logic        execute;
  logic        execute_q;
  logic        write_q;
  logic [5:0]  address_q;
  logic        beat_valid_q;
  logic [31:0] beat_data_q;
  logic        out_valid_q;
  logic [31:0] out_data_q;
  logic [31:0] read_value;

  logic        write_beat;
  logic        write_taken;
  logic [2:0]  spacing_q;
  logic        pending_q;
  logic        busy_q;
  logic        request_q;
  logic        acknowledge_sync;
  logic [1:0]  error_q;

  logic        handshake_rst;
  logic        status_request_sync;
  logic        status_acknowledge_q;
  logic [4:0]  mirror_tile_q;
  logic [4:0]  mirror_hops_q;
  logic        mirror_format_q;
  logic [8:0]  mirror_base_q;
  logic [7:0]  mirror_xbar_q;
  logic [9:0]  mirror_status_q;
  logic [19:0] mirror_segments_q;
  logic [19:0] mirror_errors_q;

  // Beat classification
  assign command_beat = rr_in_valid & ~command_q;
  assign data_beat = rr_in_valid & command_q;

  assign op = rr_in_data[31:30];
  assign op_known = (op == 2'b01) | (op == 2'b10);
  assign done = rr_in_data[29];
  assign hop = rr_in_data[28:24];
  assign execute = command_beat & op_known & ~done & (hop == 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      command_q <= 1'b0;
      execute_q <= 1'b0;
      beat_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      command_q <= command_beat;
      execute_q <= execute;
      beat_valid_q <= rr_in_valid;
      out_valid_q <= beat_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (command_beat) begin
      write_q <= op[1];
      address_q <= rr_in_data[7:2];
    end
  end

  // Read values
  always_comb begin
    case (address_q)
      6'h00: read_value = ID_VALUE;
      6'h02: read_value = {27'd0, mirror_tile_q};
      6'h03: read_value = {27'd0, mirror_hops_q};
      6'h04: read_value = {31'd0, mirror_format_q};
      6'h05: read_value = {23'd0, mirror_base_q};
      6'h06: read_value = {24'd0, mirror_xbar_q};
      6'h08: read_value = {22'd0, mirror_status_q};
      6'h09: read_value = {12'd0, mirror_segments_q};
      6'h0A: read_value = {12'd0, mirror_errors_q};
      6'h0B: read_value = {30'd0, error_q};
      default: read_value = 32'd0;
    endcase
  end

  // Outgoing beat
  always_ff @(posedge clk) begin
    if (command_beat && op_known && !done && !execute) begin
      beat_data_q <= {rr_in_data[31:29], hop - 5'd1, rr_in_data[23:0]};
    end else if (data_beat && execute_q && !write_q) begin
      beat_data_q <= read_value;
    end else begin
      beat_data_q <= rr_in_data;
    end
  end

  // The command beat is held a second cycle, so that done is set only when
  // its data beat follows and the packet is executed
  always_ff @(posedge clk) begin
    out_data_q <= {beat_data_q[31:30], beat_data_q[29] | (execute_q & data_beat), beat_data_q[28:0]};
  end

  assign rr_out_valid = out_valid_q;
  assign rr_out_data = out_data_q;

  // Write acceptance
  assign write_beat = data_beat & execute_q & write_q;
  assign write_taken = write_beat & ~core_side_rst & (spacing_q == 3'd0) & ~pending_q & ~busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      spacing_q <= 3'd0;
    end else if (write_taken) begin
      spacing_q <= 3'd7;
    end else if (spacing_q != 3'd0) begin
      spacing_q <= spacing_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_taken) begin
      write_address <= address_q;
      write_value <= rr_in_data[8:0];
    end
  end

  // Write handshake, cfg half
  assign handshake_rst = rst | core_side_rst;

  age_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk      (clk),
    .rst      (handshake_rst),
    .async_in (write_acknowledge),
    .sync_out (acknowledge_sync)
  );

  // The request toggles a cycle after the held address and value settle
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= write_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      busy_q <= 1'b0;
      request_q <= 1'b0;
    end else if (pending_q) begin
      busy_q <= 1'b1;
      request_q <= ~request_q;
    end else if (acknowledge_sync == request_q) begin
      busy_q <= 1'b0;
    end
  end

  assign write_request = request_q;

  // CFG_ERR, cleared with ERRORS when the command is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= 2'b00;
    end else begin
      if (write_taken && address_q == REG_COMMAND && rr_in_data[1]) begin
        error_q <= 2'b00;
      end
      if (write_beat && !core_side_rst && !write_taken) begin
        error_q[0] <= 1'b1;
      end
      if (core_side_rst && (write_beat || pending_q || busy_q)) begin
        error_q[1] <= 1'b1;
      end
    end
  end

  // Status word into the mirror
  age_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_status_sync (
    .clk      (clk),
    .rst      (handshake_rst),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      status_acknowledge_q <= 1'b0;
    end else begin
      status_acknowledge_q <= status_request_sync;
    end
  end

  assign status_acknowledge = status_acknowledge_q;

  // The mirror shows the reset values while either side is in reset
  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      mirror_tile_q <= 5'd0;
      mirror_hops_q <= 5'd30;
      mirror_format_q <= 1'b0;
      mirror_base_q <= 9'd0;
      mirror_xbar_q <= 8'hE4;
      mirror_status_q <= '0;
      mirror_segments_q <= '0;
      mirror_errors_q <= '0;
    end else if (status_request_sync != status_acknowledge_q) begin
      {mirror_xbar_q, mirror_base_q, mirror_format_q, mirror_hops_q, mirror_tile_q} <= held_config;
      mirror_status_q <= held_status;
      mirror_segments_q <= held_segments;
      mirror_errors_q <= held_errors;
    end
  end

endmodule
