// Previous node of the register ring
module age_ring_master (
  input  logic        cfg_clk,
  input  bit          checks_on,
  input  bit          node_in_reset,
  output logic        rr_in_valid,
  output logic [31:0] rr_in_data,
  input  logic        rr_out_valid,
  input  logic [31:0] rr_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam int DONE_BIT = 29;

  int errors = 0;
  longint cycle = 0;
  longint last_write_cycle = -100;
  longint reset_cycle = -100;
  longint release_cycle = -100;
  longint command_cycle = -100;
  bit was_in_reset = 0;

  // The node's reset comes through a two-flop synchronizer. It acts at an
  // edge when cfg_rst_n was low two edges before, and the node's state is
  // known from the first such edge.
  bit [1:0] port_low = '0;
  bit node_resets = 0;
  bit node_known = 0;

  // Beats the node sampled at the last two edges, and their kinds. The node
  // presents a beat two edges after sampling it, since a command beat waits
  // for the next beat to know whether it is executed.
  logic sampled_valid = 0;
  logic [31:0] sampled_data = '0;
  bit sampled_command = 0;
  bit sampled_read_data = 0;
  logic held_valid = 0;
  logic [31:0] held_data = '0;
  bit held_command = 0;
  bit held_read_data = 0;
  bit read_here = 0;

  longint replies = 0;
  logic [31:0] last_reply = '0;

  // Output beats seen while logging is on
  bit logging = 0;
  logic [31:0] output_log [$];

  initial begin
    rr_in_valid = 1'b0;
    rr_in_data = '0;
  end

  function automatic void error(input string text);
    errors++;
    if (errors <= 10) $display("ERROR %0t ring: %s", $realtime, text);
  endfunction

  function automatic logic [31:0] command(input logic [1:0] op, input logic [4:0] hop, input logic [7:0] address);
    return {op, 1'b0, hop, 16'd0, address};
  endfunction

  // Expected output of a command beat. Only one that its data beat follows
  // can be executed and marked done.
  function automatic logic [31:0] passed_command(input logic [31:0] data, input bit followed);
    logic [31:0] result;
    result = data;
    if ((data[31:30] == OP_READ || data[31:30] == OP_WRITE) && !data[DONE_BIT]) begin
      if (data[28:24] != 5'd0) result[28:24] = data[28:24] - 5'd1;
      else if (followed) result[DONE_BIT] = 1'b1;
    end
    return result;
  endfunction

  always @(posedge cfg_clk) begin
    logic in_valid;
    logic [31:0] in_data;
    bit command_beat;
    bit checking;
    logic [31:0] expected;
    cycle++;
    in_valid = rr_in_valid;
    in_data = rr_in_data;
    if (node_in_reset && !was_in_reset) reset_cycle = cycle;
    if (!node_in_reset && was_in_reset) release_cycle = cycle;
    was_in_reset = node_in_reset;

    node_resets = port_low[1];
    port_low = {port_low[0], node_in_reset};

    if (logging && rr_out_valid === 1'b1) output_log.push_back(rr_out_data);

    // Output of the beat sampled two edges ago. A command beat counts as
    // followed when the beat after it was valid, since that is its data beat.
    checking = checks_on && node_known;
    if (checks_on && node_in_reset && cycle > reset_cycle + 3 && rr_out_valid)
      error("rr_out_valid high while cfg_rst_n is asserted");
    if (checking) begin
      if (rr_out_valid !== held_valid) error($sformatf("rr_out_valid %b, expected %b", rr_out_valid, held_valid));
      else if (held_valid) begin
        if (held_command) begin
          expected = passed_command(held_data, sampled_valid);
          if (rr_out_data !== expected) begin
            if (sampled_valid)
              error($sformatf("command beat %h passed as %h, expected %h", held_data, rr_out_data, expected));
            else
              error($sformatf("lone command beat %h passed as %h, expected %h", held_data, rr_out_data, expected));
          end
        end else if (held_read_data) begin
          last_reply = rr_out_data;
          replies++;
        end else begin
          if (rr_out_data !== held_data)
            error($sformatf("data beat %h passed as %h", held_data, rr_out_data));
          last_reply = rr_out_data;
          replies++;
        end
      end
    end

    // A reset edge drops the beat on its way out and the one arriving
    if (node_resets) begin
      node_known = 1;
      sampled_valid = 0;
      sampled_command = 0;
      sampled_read_data = 0;
      in_valid = 0;
    end

    // Kind of the beat the node samples now
    command_beat = in_valid && (!sampled_valid || !sampled_command);
    if (command_beat) command_cycle = cycle;
    held_valid = sampled_valid;
    held_data = sampled_data;
    held_command = sampled_command;
    held_read_data = sampled_read_data;
    sampled_read_data = in_valid && !command_beat && sampled_command && read_here;
    if (command_beat) read_here = in_data[31:30] == OP_READ && !in_data[DONE_BIT] && in_data[28:24] == 5'd0;
    sampled_valid = in_valid;
    sampled_data = in_data;
    sampled_command = command_beat;
  end

  // Inputs change 1 ns after the edge, so no simulator ordering of the node's
  // flops against this task can matter.
  task automatic drive(input logic valid, input logic [31:0] data);
    @(posedge cfg_clk);
    #1;
    rr_in_valid <= valid;
    rr_in_data <= valid ? data : 32'($urandom);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive(1'b0, '0);
  endtask

  // Idle cycle with chosen data, for checks that the node ignores it
  task automatic drive_idle(input logic [31:0] data);
    @(posedge cfg_clk);
    #1;
    rr_in_valid <= 1'b0;
    rr_in_data <= data;
  endtask

  // Two beats and a gap, then the reply of the data beat
  task automatic packet(input logic [31:0] first, input logic [31:0] second, output logic [31:0] reply);
    longint earlier;
    longint start;
    earlier = replies;
    drive(1'b1, first);
    drive(1'b1, second);
    if (first[31:30] == OP_WRITE) last_write_cycle = cycle;
    drive(1'b0, '0);
    start = cycle;
    while (replies == earlier && cycle < start + 6) @(posedge cfg_clk);
    if (replies == earlier) error($sformatf("no reply to packet %h", first));
    reply = last_reply;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] reply;
    while (cycle < last_write_cycle + 10) @(posedge cfg_clk);
    packet(command(OP_WRITE, 5'd0, address), value, reply);
    if (reply !== value) error($sformatf("write data %h passed as %h", value, reply));
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] value);
    packet(command(OP_READ, 5'd0, address), 32'($urandom), value);
  endtask

  // Command beats alone, each followed by an idle cycle that carries
  // idle_data, and every beat that comes out for them. Beats are logged at
  // any latency, so a node that presents them early is still judged on their
  // contents.
  task automatic lone_commands(input logic [31:0] beats [$], input logic [31:0] idle_data,
                               output logic [31:0] passed [$]);
    output_log.delete();
    logging = 1;
    foreach (beats[i]) begin
      drive(1'b1, beats[i]);
      drive_idle(idle_data);
    end
    repeat (4) @(posedge cfg_clk);
    #1;
    logging = 0;
    passed = output_log;
  endtask

endmodule
