// Upstream tile of one ring channel: forwarded clock, lanes and credit
module age_upstream_tile
  import age_pkg::*;
(
  input  logic        clk_core,
  input  int          channel,
  input  bit          checks_on,
  input  bit          expect_linkdown,
  output logic        rx_clk,
  output logic [71:0] rx_lanes,
  input  logic [7:0]  rx_credit
);

  timeunit 1ns;
  timeprecision 1ps;

  // Record kinds: a flit, and the first LINKDOWN of our own reset
  localparam int SENT_FLIT = 0;
  localparam int SENT_LINK_CLOSE = 6;

  typedef struct {
    logic [71:0] flit;
    real capture_ns;
    int kind;
  } sent_t;

  // Flits waiting to go (an IDLE entry is a gap of one cycle) and flits sent
  logic [71:0] queue [$];
  sent_t sent [$];

  int errors = 0;
  longint accepted = 0;
  longint grants = 0;
  real last_grant_ns = 0.0;

  // Transmitter credit, 9 slots reserved per segment and the unused ones given back
  int credit = 0;
  int reserved = 0;
  bit open = 0;
  bit waiting_grant = 1;
  int used_since_grant = 0;

  // Own reset: LINKDOWN on the control lanes
  bit link_down = 0;
  int link_down_left = 0;
  int link_down_cycles = 0;
  int reset_requests = 0;
  int reset_served = 0;
  int reset_length = 0;

  logic [7:0] credit_in = CRD_IDLE;
  logic [71:0] flit_out = '0;

  // Forwarded clock
  real half_period = 0.5;
  real phase = 0.25;
  bit clock_on = 0;

  initial begin
    rx_clk = 1'b0;
    rx_lanes = '0;
    wait (clock_on);
    #(phase);
    forever #(half_period) rx_clk = ~rx_clk;
  end

  function automatic void start_clock(input real period_ns, input real phase_ns);
    half_period = period_ns / 2.0;
    phase = phase_ns;
    clock_on = 1;
  endfunction

  // Sub-nanosecond time, kept out of assignment patterns where it would be truncated
  function automatic real now_ns();
    return $realtime;
  endfunction

  function automatic void error(input string text);
    errors++;
    if (errors <= 10) $display("ERROR %0t upstream %0d: %s", $realtime, channel, text);
  endfunction

  function automatic void push(input logic [71:0] flit);
    queue.push_back(flit);
  endfunction

  function automatic int pending();
    return queue.size();
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && flit_out[71:64] == CTL_IDLE;
  endfunction

  task automatic reset_link(input int cycles);
    reset_length = cycles;
    reset_requests++;
    wait (reset_served == reset_requests);
  endtask

  // Drop what is left of the open segment
  function automatic void close_open();
    if (open) begin
      while (queue.size() > 0 && queue[0][71:64] != CTL_HEAD) void'(queue.pop_front());
    end
    open = 0;
    reserved = 0;
  endfunction

  // Credit code from the DUT
  function automatic void take_credit(input logic [7:0] code);
    if (!checks_on) return;
    if (expect_linkdown && code != CRD_LINKDOWN) error($sformatf("credit code %h while the receive side is in reset", code));
    if (link_down && link_down_cycles > 8 && code != CRD_LINKDOWN)
      error($sformatf("credit code %h while the control lanes carry LINKDOWN", code));

    case (code)
      CRD_IDLE: ;
      CRD_RETURN: begin
        if (link_down) ;
        else if (waiting_grant) error("RETURN before GRANT");
        else credit += 4;
      end
      CRD_GRANT: begin
        if (link_down) ;
        else if (!waiting_grant) error("GRANT without a link reset");
        else begin
          credit = FIFO_DEPTH;
          reserved = 0;
          open = 0;
          waiting_grant = 0;
          used_since_grant = 0;
          grants++;
          last_grant_ns = $realtime;
        end
      end
      CRD_LINKDOWN: begin
        if (!waiting_grant) close_open();
        credit = 0;
        reserved = 0;
        waiting_grant = 1;
      end
      default: error($sformatf("invalid credit code %h", code));
    endcase

    if (credit + reserved > FIFO_DEPTH) error($sformatf("credit %0d above the FIFO depth", credit + reserved));
  endfunction

  // Next flit, or IDLE while credit or data is missing
  function automatic logic [71:0] next_flit();
    logic [71:0] flit;
    logic [7:0] code;
    if (link_down) return {CTL_LINKDOWN, 64'd0};
    if (waiting_grant || queue.size() == 0) return {CTL_IDLE, 64'd0};

    flit = queue[0];
    code = flit[71:64];
    if (code == CTL_IDLE) begin
      void'(queue.pop_front());
      return flit;
    end

    if (code == CTL_HEAD) begin
      if (open) begin
        credit += reserved;
        reserved = 0;
        open = 0;
      end
      if (credit < FORWARD_CREDIT) return {CTL_IDLE, 64'd0};
      credit -= FORWARD_CREDIT;
      reserved = FORWARD_CREDIT - 1;
      open = 1;
    end else if (open) begin
      if (reserved > 0) reserved--;
      else if (credit > 0) credit--;
      else return {CTL_IDLE, 64'd0};
      if (code == CTL_TAIL || code == CTL_ABORT || code == CTL_CUT) begin
        credit += reserved;
        reserved = 0;
        open = 0;
      end
    end else begin
      if (credit < 1) return {CTL_IDLE, 64'd0};
      credit--;
    end

    void'(queue.pop_front());
    used_since_grant++;
    return flit;
  endfunction

  always @(posedge clk_core) begin
    credit_in <= rx_credit;
    take_credit(credit_in);

    if (reset_requests != reset_served && !link_down) begin
      link_down = 1;
      link_down_left = reset_length;
      link_down_cycles = 0;
      if (!waiting_grant) close_open();
      credit = 0;
      reserved = 0;
      open = 0;
      waiting_grant = 1;
    end else if (link_down) begin
      link_down_cycles++;
      link_down_left--;
      if (link_down_left <= 0) begin
        link_down = 0;
        reset_served = reset_requests;
      end
    end

    flit_out <= next_flit();
  end

  // Marks a reset in the order of the flits
  function automatic void mark(input int kind);
    sent.push_back('{{CTL_IDLE, 64'd0}, now_ns(), kind});
  endfunction

  // Falling-edge launch, captured at the next rising edge
  always @(negedge rx_clk) begin
    if (flit_out[71:64] == CTL_LINKDOWN && rx_lanes[71:64] != CTL_LINKDOWN)
      sent.push_back('{flit_out, now_ns() + half_period, SENT_LINK_CLOSE});
    rx_lanes <= flit_out;
    if (flit_out[71:64] != CTL_IDLE && flit_out[71:64] != CTL_LINKDOWN) begin
      sent.push_back('{flit_out, now_ns() + half_period, SENT_FLIT});
      accepted++;
    end
  end

  // Slots held back in an unfinished credit unit
  function automatic void check_quiet();
    if (waiting_grant) begin
      error("no GRANT at the end of the run");
      return;
    end
    if (open) error("segment left open at the end of the run");
    if (credit + reserved != FIFO_DEPTH - used_since_grant % CREDIT_UNIT)
      error($sformatf("credit %0d after %0d flits, expected %0d", credit + reserved, used_since_grant,
                      FIFO_DEPTH - used_since_grant % CREDIT_UNIT));
  endfunction

endmodule
