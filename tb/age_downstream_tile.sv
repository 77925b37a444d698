// Downstream tile of one ring channel: protocol check and credit loop
module age_downstream_tile
  import age_pkg::*;
(
  input  logic        clk_core,
  input  int          channel,
  input  bit          checks_on,
  input  logic        tx_clk,
  input  logic [71:0] tx_lanes,
  output logic [7:0]  tx_credit
);

  timeunit 1ns;
  timeprecision 1ps;

  // Record kinds
  localparam int SEEN_FLIT = 0;
  localparam int SEEN_OWN_RESET = 1;
  localparam int SEEN_LINKDOWN = 2;

  typedef struct {
    logic [71:0] flit;
    real time_ns;
    int kind;
  } seen_t;

  seen_t seen [$];

  // Credit as the transmitter sees it in this cycle
  int credit_view = 0;
  logic [7:0] codes_recent [2] = '{CRD_LINKDOWN, CRD_LINKDOWN};
  int seen_credit = 0;
  longint seen_received = 0;

  int errors = 0;
  longint cycle = 0;
  longint received = 0;
  longint grants = 0;

  // Own segments carry an origin below 8, forwarded ones never do
  localparam int OWN_ORIGINS = 8;
  longint own_heads = 0;
  longint own_tails = 0;
  real last_own_tail_ns = 0.0;

  // Segment state on the lanes
  bit open = 0;
  bit open_own = 0;
  int index = 0;
  logic [31:0] open_header = '0;

  // Slots free in our FIFO as the transmitter may know them
  int avail = 0;
  int unit_count = 0;
  longint return_due [$];
  int delay_min = 5;
  int delay_max = 7;
  bit hold_returns = 0;

  // Own reset and the link reset handshake
  bit in_reset = 1;
  bit dut_down = 0;
  bit need_grant = 1;
  int reset_left = 0;
  int reset_requests = 0;
  int reset_served = 0;
  int reset_length = 0;
  int own_head_reset = 0;
  logic [7:0] bad_code = CRD_IDLE;

  initial tx_credit = CRD_LINKDOWN;

  // Sub-nanosecond time, kept out of assignment patterns where it would be truncated
  function automatic real now_ns();
    return $realtime;
  endfunction

  function automatic void error(input string text);
    errors++;
    if (errors <= 10) $display("ERROR %0t downstream %0d: %s", $realtime, channel, text);
  endfunction

  function automatic void set_delay(input int low, input int high);
    delay_min = low;
    delay_max = high;
  endfunction

  function automatic void set_hold(input bit hold);
    hold_returns = hold;
  endfunction

  function automatic void send_bad_code(input logic [7:0] code);
    bad_code = code;
  endfunction

  task automatic reset_link(input int cycles);
    reset_length = cycles;
    reset_requests++;
    wait (reset_served == reset_requests);
  endtask

  function automatic void request_reset(input int cycles);
    reset_length = cycles;
    reset_requests++;
  endfunction

  // Resets for the given cycles when the next own HEAD arrives
  function automatic void reset_at_own_head(input int cycles);
    own_head_reset = cycles;
  endfunction

  function automatic void release_reset();
    in_reset = 0;
  endfunction

  function automatic void drop_segment();
    open = 0;
    open_own = 0;
  endfunction

  // Lanes, sampled on the rising edge of the forwarded clock
  always @(posedge tx_clk) begin
    logic [71:0] flit;
    logic [7:0] code;
    flit = tx_lanes;
    code = flit[71:64];

    if (!checks_on) begin
      dut_down = (code == CTL_LINKDOWN);
    end else if (code == CTL_LINKDOWN) begin
      if (!dut_down) begin
        dut_down = 1;
        drop_segment();
        seen.push_back('{flit, now_ns(), SEEN_LINKDOWN});
      end
    end else begin
      dut_down = 0;
      if (code != CTL_IDLE && !in_reset) take_flit(flit);
    end
  end

  function automatic void take_flit(input logic [71:0] flit);
    logic [7:0] code;
    bit own;
    code = flit[71:64];

    case (code)
      CTL_HEAD: begin
        own = int'(flit[4:0]) < OWN_ORIGINS;
        if (open && open_own && own) error("own segment cut by an own HEAD");
        if (open && !open_own && own) error("forwarded segment cut by an own HEAD");
        if (own && avail < OWN_CREDIT) error($sformatf("own HEAD with %0d slots free", avail));
        if (!own && avail < FORWARD_CREDIT) error($sformatf("forwarded HEAD with %0d slots free", avail));
        if (flit[HDR_BLOCKS_LSB +: 5] == 0 || flit[HDR_BLOCKS_LSB +: 5] > MAX_BLOCKS)
          error($sformatf("header %h with a bad block count", flit[31:0]));
        if (own) own_heads++;
        if (own && own_head_reset > 0) begin
          request_reset(own_head_reset);
          own_head_reset = 0;
        end
        open = 1;
        open_own = own;
        open_header = flit[31:0];
        index = 0;
      end
      CTL_BODY: begin
        if (!open || index >= SEGMENT_FLITS - 2) error("BODY outside flits 1 to 7");
        index++;
      end
      CTL_TAIL: begin
        if (!open || index != SEGMENT_FLITS - 2) error("TAIL that is not flit 8");
        if (open && open_own) begin
          own_tails++;
          last_own_tail_ns = $realtime;
        end
        drop_segment();
      end
      CTL_ABORT, CTL_CUT: begin
        if (!open) error($sformatf("code %h with no open segment", code));
        if (open_own) error($sformatf("own segment closed by code %h", code));
        if (flit[63:0] != 64'd0) error($sformatf("code %h with payload %h", code, flit[63:0]));
        drop_segment();
      end
      default: error($sformatf("invalid control code %h", code));
    endcase

    avail--;
    if (avail < 0) error("flit sent without credit");
    received++;
    seen.push_back('{flit, now_ns(), SEEN_FLIT});

    // One credit unit per four flits
    unit_count++;
    if (unit_count == CREDIT_UNIT) begin
      unit_count = 0;
      return_due.push_back(cycle + longint'($urandom_range(delay_max, delay_min)));
    end
  endfunction

  // Credit lanes
  always @(posedge clk_core) begin
    logic [7:0] code;
    cycle++;

    if (reset_requests != reset_served && reset_left == 0) begin
      in_reset = 1;
      reset_left = reset_length;
      seen.push_back('{{CTL_IDLE, 64'd0}, now_ns(), SEEN_OWN_RESET});
      drop_segment();
    end else if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        in_reset = 0;
        reset_served = reset_requests;
      end
    end

    if (in_reset || dut_down) begin
      code = CRD_LINKDOWN;
      need_grant = 1;
      avail = 0;
      unit_count = 0;
      return_due.delete();
    end else if (need_grant) begin
      code = CRD_GRANT;
      need_grant = 0;
      avail = FIFO_DEPTH;
      grants++;
    end else if (bad_code != CRD_IDLE) begin
      code = bad_code;
      bad_code = CRD_IDLE;
    end else if (!hold_returns && return_due.size() > 0 && return_due[0] <= cycle) begin
      code = CRD_RETURN;
      void'(return_due.pop_front());
      avail += CREDIT_UNIT;
    end else begin
      code = CRD_IDLE;
    end
    tx_credit <= code;
    track_credit(code);
  end

  // The transmitter acts on a credit code two cycles after we drive it
  function automatic void track_credit(input logic [7:0] code);
    logic [7:0] arrived;
    int open_left;
    arrived = codes_recent[1];
    codes_recent[1] = codes_recent[0];
    codes_recent[0] = code;
    case (arrived)
      CRD_GRANT: begin
        seen_credit = FIFO_DEPTH;
        seen_received = received;
      end
      CRD_RETURN: seen_credit += CREDIT_UNIT;
      CRD_LINKDOWN: begin
        seen_credit = 0;
        seen_received = received;
      end
      default: ;
    endcase
    open_left = (open && !open_own) ? SEGMENT_FLITS - 1 - index : 0;
    credit_view = seen_credit - int'(received - seen_received) - open_left;
  endfunction

  function automatic bit quiet();
    return !open && return_due.size() == 0 && !in_reset && !need_grant;
  endfunction

endmodule
