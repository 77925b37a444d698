// Top-level testbench of douai_age
module douai_age_tb;

  import age_pkg::*;
  import age_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Calls into the channel models by index
`define ON_CHANNEL(c, call) \
  case (c) \
    0: channel[0].call; \
    1: channel[1].call; \
    2: channel[2].call; \
    default: channel[3].call; \
  endcase

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_COMMAND = 8'h04;
  localparam logic [7:0] REG_TILE = 8'h08;
  localparam logic [7:0] REG_HOPS = 8'h0C;
  localparam logic [7:0] REG_FORMAT = 8'h10;
  localparam logic [7:0] REG_BASE = 8'h14;
  localparam logic [7:0] REG_XBAR = 8'h18;
  localparam logic [7:0] REG_STATUS = 8'h20;
  localparam logic [7:0] REG_SEGMENTS = 8'h24;
  localparam logic [7:0] REG_ERRORS = 8'h28;
  localparam logic [7:0] REG_CFG_ERR = 8'h2C;
  localparam logic [31:0] ID_VALUE = 32'hA6E00001;
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;

  // Record kinds, the first three as the downstream tile writes them
  localparam int KIND_FLIT = 0;
  localparam int KIND_OWN_RESET = 1;
  localparam int KIND_LINKDOWN = 2;
  localparam int KIND_RESET_BEGIN = 3;
  localparam int KIND_CORE_RESET_BEGIN = 4;
  localparam int KIND_RESET_END = 5;
  localparam int KIND_LINK_CLOSE = 6;

  // Records are checked this many cycles after they happen, so that a reset
  // can still mark the flits that were on their way when it came.
  localparam int LAG_CYCLES = 200;
  localparam int OWN_ORIGINS = 8;
  localparam real LATENCY_LIMIT = 10.0;

  // Below the forward path's latency at any rx_clk phase, so that the queue
  // behind a held flit is never taken as shorter than it is
  localparam real PATH_CYCLES_MIN = 6.0;

  // GRANT after a core reset waits for the reset and LINKDOWN synchronizers
  // (about 10 cycles), not for a drain of the FIFO, which is flushed while
  // core_rst_n is low.
  localparam real GRANT_LIMIT = 16.0;

  // Run settings
  real period_ns = 1.0;
  real cfg_period_ns = 10.0;
  string test = "workload";
  int seed = 1;
  real watchdog_ns = 0.0;

  // DUT ports
  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'h0;
  logic [3:0] rx_clk;
  logic [287:0] rx_lanes;
  logic [31:0] rx_credit;
  logic [3:0] tx_clk;
  logic [287:0] tx_lanes;
  logic [31:0] tx_credit;
  logic lp_wr_valid;
  logic lp_wr_ready;
  logic lp_wr_last;
  logic [255:0] lp_wr_data;
  logic lp_rd_req_valid;
  logic lp_rd_req_ready;
  logic [9:0] lp_rd_addr;
  logic lp_rd_valid;
  logic lp_rd_ready;
  logic [255:0] lp_rd_data;
  logic rr_in_valid;
  logic [31:0] rr_in_data;
  logic rr_out_valid;
  logic [31:0] rr_out_data;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // Reset state as the models see it
  bit checks_on = 0;
  bit [3:0] expect_linkdown = '0;
  bit core_in_reset = 1;
  bit core_reset_done = 0;
  int core_low_cycles = 0;
  int rx_low_cycles [4] = '{0, 0, 0, 0};

  douai_age dut (
    .rx_clk(rx_clk),
    .rx_lanes(rx_lanes),
    .rx_rst_n(rx_rst_n),
    .rx_credit(rx_credit),
    .tx_clk(tx_clk),
    .tx_lanes(tx_lanes),
    .tx_credit(tx_credit),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .lp_wr_valid(lp_wr_valid),
    .lp_wr_ready(lp_wr_ready),
    .lp_wr_last(lp_wr_last),
    .lp_wr_data(lp_wr_data),
    .lp_rd_req_valid(lp_rd_req_valid),
    .lp_rd_req_ready(lp_rd_req_ready),
    .lp_rd_addr(lp_rd_addr),
    .lp_rd_valid(lp_rd_valid),
    .lp_rd_ready(lp_rd_ready),
    .lp_rd_data(lp_rd_data),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .rr_in_valid(rr_in_valid),
    .rr_in_data(rr_in_data),
    .rr_out_valid(rr_out_valid),
    .rr_out_data(rr_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Channel models and their records

  typedef struct {
    logic [71:0] flit;
    real time_ns;
    int kind;
  } record_t;

  typedef struct {
    logic [71:0] flit;
    real capture_ns;
  } expected_t;

  typedef struct {
    real start_ns;
    real end_ns;
    bit landing;
  } window_t;

  typedef struct {
    real time_ns;
    logic [7:0] value;
  } xbar_change_t;

  typedef struct {
    int hop0;
    int sparse;
    int density;
    int idle;
    int low;
    int high;
    int lane;
    bit raw;
    int padded;
  } profile_t;


  longint up_accepted [4];
  longint up_grants [4];
  real up_grant_ns [4];
  int up_pending [4];
  bit up_idle [4];
  longint down_grants [4];
  longint down_own_heads [4];
  longint down_own_tails [4];
  real down_own_tail_ns [4];
  bit down_open [4];
  bit down_open_own [4];
  int down_index [4];
  logic [31:0] down_header [4];
  bit down_quiet [4];

  for (genvar c = 0; c < 4; c++) begin : channel
    age_upstream_tile u_upstream (
      .clk_core(clk_core),
      .channel(c),
      .checks_on(checks_on),
      .expect_linkdown(expect_linkdown[c]),
      .rx_clk(rx_clk[c]),
      .rx_lanes(rx_lanes[72 * c +: 72]),
      .rx_credit(rx_credit[8 * c +: 8])
    );

    age_downstream_tile u_downstream (
      .clk_core(clk_core),
      .channel(c),
      .checks_on(checks_on),
      .tx_clk(tx_clk[c]),
      .tx_lanes(tx_lanes[72 * c +: 72]),
      .tx_credit(tx_credit[8 * c +: 8])
    );

    always @(posedge clk_core) begin
      while (u_upstream.sent.size() > 0) begin
        board.sent_log[c].push_back('{u_upstream.sent[0].flit, u_upstream.sent[0].capture_ns, u_upstream.sent[0].kind});
        void'(u_upstream.sent.pop_front());
      end
      while (u_downstream.seen.size() > 0) begin
        board.seen_log[c].push_back('{u_downstream.seen[0].flit, u_downstream.seen[0].time_ns, u_downstream.seen[0].kind});
        void'(u_downstream.seen.pop_front());
      end
      up_accepted[c] = u_upstream.accepted;
      up_grants[c] = u_upstream.grants;
      up_grant_ns[c] = u_upstream.last_grant_ns;
      up_pending[c] = u_upstream.pending();
      up_idle[c] = u_upstream.idle();
      down_grants[c] = u_downstream.grants;
      down_own_heads[c] = u_downstream.own_heads;
      down_own_tails[c] = u_downstream.own_tails;
      down_own_tail_ns[c] = u_downstream.last_own_tail_ns;
      down_open[c] = u_downstream.open;
      down_open_own[c] = u_downstream.open_own;
      down_index[c] = u_downstream.index;
      down_header[c] = u_downstream.open_header;
      board.record_credit(c, u_downstream.credit_view);
      down_quiet[c] = u_downstream.quiet();
    end
  end

  age_ring_master u_ring (
    .cfg_clk(cfg_clk),
    .checks_on(checks_on),
    .node_in_reset(!cfg_rst_n),
    .rr_in_valid(rr_in_valid),
    .rr_in_data(rr_in_data),
    .rr_out_valid(rr_out_valid),
    .rr_out_data(rr_out_data)
  );

  age_local_host u_host (
    .clk_core(clk_core),
    .checks_on(checks_on),
    .core_in_reset(core_in_reset),
    .lp_wr_valid(lp_wr_valid),
    .lp_wr_ready(lp_wr_ready),
    .lp_wr_last(lp_wr_last),
    .lp_wr_data(lp_wr_data),
    .lp_rd_req_valid(lp_rd_req_valid),
    .lp_rd_req_ready(lp_rd_req_ready),
    .lp_rd_addr(lp_rd_addr),
    .lp_rd_valid(lp_rd_valid),
    .lp_rd_ready(lp_rd_ready),
    .lp_rd_data(lp_rd_data)
  );

  // Channel model calls

  function automatic void push_flit(input int c, input logic [71:0] flit);
    `ON_CHANNEL(c, u_upstream.push(flit))
  endfunction

  task automatic upstream_link_reset(input int c, input int cycles);
    `ON_CHANNEL(c, u_upstream.reset_link(cycles))
  endtask

  task automatic downstream_link_reset(input int c, input int cycles);
    `ON_CHANNEL(c, u_downstream.reset_link(cycles))
  endtask

  function automatic void set_return_delay(input int c, input int low, input int high);
    `ON_CHANNEL(c, u_downstream.set_delay(low, high))
  endfunction

  function automatic void hold_returns(input int c, input bit hold);
    `ON_CHANNEL(c, u_downstream.set_hold(hold))
  endfunction

  function automatic void send_bad_credit(input int c, input logic [7:0] code);
    `ON_CHANNEL(c, u_downstream.send_bad_code(code))
  endfunction

  function automatic void check_upstream_quiet(input int c);
    `ON_CHANNEL(c, u_upstream.check_quiet())
  endfunction

  function automatic void start_rx_clock(input int c, input real phase_ns);
    `ON_CHANNEL(c, u_upstream.start_clock(period_ns, phase_ns))
  endfunction

  // Reset marks go through the upstream tile, in the order of its flits
  function automatic void mark_input(input int c, input int kind);
    `ON_CHANNEL(c, u_upstream.mark(kind))
  endfunction

  function automatic void release_downstream(input int c);
    `ON_CHANNEL(c, u_downstream.release_reset())
  endfunction

  // Errors

  int bench_errors = 0;

  function automatic void error(input string text);
    bench_errors++;
    if (bench_errors <= 20) $display("ERROR %0t: %s", $realtime, text);
  endfunction

  function automatic int total_errors();
    int total;
    total = bench_errors + u_ring.errors + u_host.errors;
    total += channel[0].u_upstream.errors + channel[0].u_downstream.errors;
    total += channel[1].u_upstream.errors + channel[1].u_downstream.errors;
    total += channel[2].u_upstream.errors + channel[2].u_downstream.errors;
    total += channel[3].u_upstream.errors + channel[3].u_downstream.errors;
    if (board != null) total += board.errors;
    return total;
  endfunction

  // Reset depth, so that models check codes only where a reset has surely acted
  always @(posedge clk_core) begin
    core_low_cycles = core_rst_n ? 0 : core_low_cycles + 1;
    for (int c = 0; c < 4; c++) begin
      rx_low_cycles[c] = rx_rst_n[c] ? 0 : rx_low_cycles[c] + 1;
      expect_linkdown[c] = checks_on && (core_low_cycles >= 6 || rx_low_cycles[c] >= 8);
    end
    // Before the first core reset has acted the state is undefined (random in gate simulation)
    if (core_low_cycles >= 6) core_reset_done = 1;
    core_in_reset = (checks_on && core_low_cycles >= 6) || !core_reset_done;
  end

  // Register values as written
  logic [4:0] tile_reg = 5'd0;
  logic [4:0] hops_reg = 5'd30;
  logic format_reg = 1'b0;
  logic [8:0] base_reg = 9'd0;
  logic [7:0] xbar_reg = 8'hE4;

  // Time the last core reset ended, the lowest rate of the workload, the load rates and the read rate
  real release_ns = 0.0;
  real lowest_rate = 0.0;
  real load_fp8_rate = 0.0;
  real load_sparse_rate = 0.0;
  real local_read_rate = 0.0;

  // Traffic
  profile_t profile [4];
  bit traffic_on [4] = '{0, 0, 0, 0};
  bit scoreboard_on = 0;

  // Sub-nanosecond time, kept out of assignment patterns where it would be truncated
  function automatic real now_ns();
    return $realtime;
  endfunction

  // Reference model calls. These and the other functions that touch no bench
  // state are kept out of line, since Verilator would otherwise copy them,
  // loops unrolled, into every caller.

  function automatic block_t decode(input byte_t bytes[68], input logic format); /*verilator no_inline_task*/
    return decode_block(bytes, format);
  endfunction

  function automatic int encode(input block_t b, input logic format, output byte_t bytes[68]); /*verilator no_inline_task*/
    return encode_block(b, format, bytes);
  endfunction

  function automatic coded_block_t coded(input block_t b, input logic format, input int index); /*verilator no_inline_task*/
    return code_block(b, format, index);
  endfunction

  function automatic logic [127:0] row_of(input block_t b, input int row); /*verilator no_inline_task*/
    return block_row(b, row);
  endfunction

  function automatic logic [255:0] beat_of(input block_t b, input int beat); /*verilator no_inline_task*/
    return block_beat(b, beat);
  endfunction

  function automatic int pack(input coded_block_t blocks[$], input logic [4:0] origin, input logic format,
                              input logic [4:0] hops, output stored_segment_t segments[$], output int dropped); /*verilator no_inline_task*/
    return pack_channel(blocks, origin, format, hops, segments, dropped);
  endfunction

  function automatic void segment_of(input logic [31:0] header, input byte_t payload[68], input int payload_len,
                                     output segment_t seg); /*verilator no_inline_task*/
    pack_segment(header, payload, payload_len, seg);
  endfunction

  // Scoreboard: what the DUT must land, forward and inject. Its methods are
  // built once, where module tasks would be copied into every caller.
  class scoreboard;

    real period_ns;
    int errors;

    // Records of the channel models
    record_t sent_log [4][$];
    record_t seen_log [4][$];
    int credit_history [4][2048];

    // Receive side as the DUT must parse it
    bit in_open [4];
    bit in_dropping [4];
    logic [31:0] in_header [4];
    int in_index [4];
    bit in_forward [4];
    byte_t in_bytes [4][72];
    int in_filled [4];
    int in_done [4];
    int in_offset [4];

    // Transmit side
    expected_t forward_queue [4][$];
    bit skip_forward [4];
    bit out_open [4];
    bit out_own [4];
    int out_index [4];
    int abort_count [4];

    // Own segments of the gathers started, in order
    stored_segment_t gather_segments [4][$];
    int gather_sizes [4][$];
    bit own_segment_ok [4];
    bit own_may_skip [4];
    int own_lost [4];
    int own_cuts [4];
    int own_whole [4];
    bit [8:0] own_cut_places;

    // Error bits that must be set, and channels where no other may be
    logic [3:0] channel_errors_expected [4];
    bit channel_errors_exact [4];
    logic [3:0] top_errors_expected;
    bit top_errors_exact;

    // Times where flits may be lost, per channel
    window_t windows [4][$];

    // Landing banks
    logic [127:0] bank_value [8][256];
    bit bank_known [8][256];
    logic [127:0] bank_other [8][256][$];
    xbar_change_t xbar_history [$];

    stored_segment_t store_segments [4][$];

    // Latency
    real latency_max;
    real latency_worst;
    int latency_worst_channel;
    real latency_worst_ns;
    longint latency_counted;
    longint latency_excluded;
    longint latency_lost;
    longint latency_waited;
    longint latency_behind;
    bit segment_waited [4];
    real queue_capture_ns [4];
    real queue_cycles [4];
    real captures [4][$];

    // Workload window
    real window_start_ns;
    real window_end_ns;
    longint window_blocks;

    // Forward path as the pins show it. Times are those at which a flit
    // would be seen at the east pins: a capture plus the latency of an empty
    // path gives the earliest, the packer takes an item at its arrival and
    // sends it at its departure. The FIFO holds an item from its earliest to
    // its arrival, and the packer's queue from its arrival to its departure.
    real path_latency [4];
    bit path_latency_known [4];
    bit path_known [4];
    real path_captures [4][$];
    real path_last_capture_ns [4];
    real path_last_departure_ns [4];
    real path_arrival_ns [4];
    real path_departure_ns [4];
    real path_busy_ns [4];
    real path_held_from_ns [4];
    real path_held_to_ns [4];

    // TAIL wait of the packer: a forwarded HEAD that reaches an open own
    // segment whose TAIL is due lets the TAIL go first. After one such wait
    // the next is owed until the FIFO and the queue have been empty together,
    // four cycles or more after the wait.
    bit owed_known [4];
    bit wait_owed [4];
    real last_wait_ns [4];
    longint tail_waits [4];
    longint tail_cuts [4];
    longint tail_refusals [4];
    longint tail_cuts_unjudged [4];
    real tail_wait_latency;
    real tail_refusal_latency;

    // Own segment on the lanes
    real own_head_ns [4];
    real own_last_ns [4];
    bit own_ended [4];
    int head_cut_flit [4];


    function new(input real period);
      period_ns = period;
      errors = 0;
      top_errors_expected = '0;
      top_errors_exact = 1;
      own_cut_places = '0;
      tail_wait_latency = 0.0;
      tail_refusal_latency = 0.0;
      latency_max = 0.0;
      latency_worst = 0.0;
      latency_counted = 0;
      latency_excluded = 0;
      latency_lost = 0;
      latency_waited = 0;
      latency_behind = 0;
      window_start_ns = 1.0e30;
      window_end_ns = 1.0e30;
      window_blocks = 0;
      for (int c = 0; c < 4; c++) begin
        channel_errors_expected[c] = '0;
        channel_errors_exact[c] = 1;
        segment_waited[c] = 0;
        queue_capture_ns[c] = 0.0;
        queue_cycles[c] = 0.0;
        in_open[c] = 0;
        in_dropping[c] = 0;
        skip_forward[c] = 0;
        out_open[c] = 0;
        out_own[c] = 0;
        out_index[c] = 0;
        abort_count[c] = 0;
        own_segment_ok[c] = 0;
        own_may_skip[c] = 0;
        own_lost[c] = 0;
        own_cuts[c] = 0;
        own_whole[c] = 0;
        path_latency[c] = 0.0;
        path_latency_known[c] = 0;
        path_known[c] = 0;
        path_last_capture_ns[c] = -1.0e6;
        path_last_departure_ns[c] = -1.0e6;
        path_arrival_ns[c] = -1.0e6;
        path_departure_ns[c] = -1.0e6;
        path_busy_ns[c] = -1.0e6;
        path_held_from_ns[c] = -1.0e6;
        path_held_to_ns[c] = -1.0e6;
        owed_known[c] = 0;
        wait_owed[c] = 0;
        last_wait_ns[c] = -1.0e6;
        tail_waits[c] = 0;
        tail_cuts[c] = 0;
        tail_refusals[c] = 0;
        tail_cuts_unjudged[c] = 0;
        own_head_ns[c] = -1.0e6;
        own_last_ns[c] = -1.0e6;
        own_ended[c] = 1;
        head_cut_flit[c] = 0;
        foreach (credit_history[c][i]) credit_history[c][i] = 0;
      end
      foreach (bank_known[b, a]) bank_known[b][a] = 0;
    endfunction

    function real now_ns();
      return $realtime;
    endfunction

    function void error(input string text);
      errors++;
      if (errors <= 20) $display("ERROR %0t: %s", $realtime, text);
    endfunction

    function void set_xbar(input logic [7:0] value);
      xbar_history.push_back('{now_ns(), value});
    endfunction

    // Loss windows

    function void open_window(input int c, input bit landing);
      windows[c].push_back('{now_ns() - 160.0 * period_ns, 1.0e30, landing});
    endfunction

    function void close_windows(input int c, input real end_ns);
      foreach (windows[c][i]) begin
        if (windows[c][i].end_ns > 1.0e29) windows[c][i].end_ns = end_ns;
      end
    endfunction

    function bit lossy(input int c, input real time_ns, input bit landing);
      foreach (windows[c][i]) begin
        if ((!landing || windows[c][i].landing) && time_ns >= windows[c][i].start_ns && time_ns <= windows[c][i].end_ns)
          return 1;
      end
      return 0;
    endfunction

    // Credit of the DUT's transmitter, per cycle, as the downstream tile can tell it
    function int cycle_at(input real time_ns);
      return int'($floor(time_ns / period_ns));
    endfunction

    function void record_credit(input int c, input int view);
      credit_history[c][cycle_at(now_ns()) % 2048] = view;
    endfunction

    // A HEAD waited for credit when it could not have left a cycle earlier
    function bit waited_for_credit(input int c, input real seen_ns);
      return credit_history[c][(cycle_at(seen_ns) - 2) % 2048] < FORWARD_CREDIT
             || credit_history[c][(cycle_at(seen_ns) - 3) % 2048] < FORWARD_CREDIT;
    endfunction


    // Landing banks

    function logic [7:0] xbar_at(input real time_ns);
      logic [7:0] value;
      value = 8'hE4;
      foreach (xbar_history[i]) begin
        if (xbar_history[i].time_ns <= time_ns) value = xbar_history[i].value;
      end
      return value;
    endfunction

    function void land_row(input int block, input int row, input logic [127:0] data, input bit certain,
                                     input logic [7:0] xbar);
      landing_t place;
      place = landing_place(block, row, xbar);
      if (certain) begin
        bank_value[place.bank][place.address] = data;
        bank_known[place.bank][place.address] = 1;
        bank_other[place.bank][place.address].delete();
      end else if (bank_known[place.bank][place.address]) begin
        bank_other[place.bank][place.address].push_back(data);
      end
    endfunction

    function void land_block(input int block, input block_t b, input bit certain, input logic [7:0] xbar);
      for (int q = 0; q < 4; q++) land_row(block, q, block_row(b, q), certain, xbar);
    endfunction

    function bit row_known(input int block, input int row, input logic [7:0] xbar);
      landing_t place;
      place = landing_place(block, row, xbar);
      return bank_known[place.bank][place.address];
    endfunction

    function bit row_matches(input int block, input int row, input logic [127:0] data, input logic [7:0] xbar);
      landing_t place;
      place = landing_place(block, row, xbar);
      if (!bank_known[place.bank][place.address]) return 1;
      if (bank_value[place.bank][place.address] === data) return 1;
      foreach (bank_other[place.bank][place.address][i]) begin
        if (bank_other[place.bank][place.address][i] === data) return 1;
      end
      return 0;
    endfunction

    function logic [127:0] row_expected(input int block, input int row, input logic [7:0] xbar);
      landing_t place;
      place = landing_place(block, row, xbar);
      return bank_value[place.bank][place.address];
    endfunction

    // Receive side: what the DUT captures, lands and forwards

    function void append_flit(input int c, input logic [71:0] flit);
      for (int j = 0; j < 8; j++) in_bytes[c][in_filled[c] + j] = flit[8 * j +: 8];
      in_filled[c] += 8;
    endfunction

    function void land_complete(input int c, input real capture_ns);
      int count;
      int length;
      int index;
      byte_t bytes [68];
      logic [31:0] bitmap;
      logic format;
      int offset;
      count = int'(in_header[c][HDR_BLOCKS_LSB +: 5]);
      format = in_header[c][HDR_FORMAT_BIT];

      while (in_done[c] < count) begin
        offset = in_offset[c];
        if (format == FORMAT_FP8) begin
          length = 33;
        end else if (offset + 4 <= in_filled[c]) begin
          bitmap = {in_bytes[c][offset + 3], in_bytes[c][offset + 2], in_bytes[c][offset + 1], in_bytes[c][offset]};
          length = sparse_length(bitmap);
        end else begin
          break;
        end
        if (offset + length > SEGMENT_BYTES) begin
          error($sformatf("bench: channel %0d block runs past its segment", c));
          in_done[c] = count;
          break;
        end
        if (offset + length > in_filled[c]) break;

        for (int j = 0; j < 68; j++) bytes[j] = (j < length) ? in_bytes[c][offset + j] : 8'h00;
        index = int'(in_header[c][HDR_FIRST_LSB +: 10]) + 4 * in_done[c];
        if (index >= WINDOW_BLOCKS) channel_errors_expected[c][2] = 1'b1;
        else land_block(index, decode_block(bytes, format), !lossy(c, capture_ns, 1), xbar_at(capture_ns));
        if (capture_ns >= window_start_ns && capture_ns < window_end_ns) window_blocks++;
        in_done[c]++;
        in_offset[c] += length;
      end
    endfunction

    function void input_protocol_error(input int c);
      channel_errors_expected[c][0] = 1'b1;
      if (in_open[c] && in_forward[c]) error($sformatf("bench: protocol error inside a forwarded segment on channel %0d (flit %0d)", c, in_index[c]));
      in_open[c] = 0;
    endfunction

    function void take_sent(input int c, input record_t record);
      logic [71:0] flit;
      logic [7:0] code;
      flit = record.flit;
      code = flit[71:64];

      case (record.kind)
        KIND_RESET_BEGIN, KIND_CORE_RESET_BEGIN: begin
          in_open[c] = 0;
          in_dropping[c] = 1;
          if (record.kind == KIND_CORE_RESET_BEGIN) channel_errors_expected[c] = '0;
          return;
        end
        KIND_RESET_END: begin
          in_dropping[c] = 0;
          return;
        end
        KIND_LINK_CLOSE: begin
          in_open[c] = 0;
          return;
        end
        default: ;
      endcase
      captures[c].push_back(record.time_ns);
      path_captures[c].push_back(record.time_ns);
      if (in_dropping[c]) return;

      case (code)
        CTL_HEAD: begin
          // A forwarded segment cut by one we do not forward is closed by a CUT
          if (in_open[c]) channel_errors_expected[c][3] = 1'b1;
          if (in_open[c] && in_forward[c] && !skip_forward[c] && flit[HDR_HOPS_LSB +: 5] == 5'd0)
            forward_queue[c].push_back('{{CTL_CUT, 64'd0}, record.time_ns});
          skip_forward[c] = 0;
          in_open[c] = 1;
          in_header[c] = flit[31:0];
          in_index[c] = 0;
          in_forward[c] = flit[HDR_HOPS_LSB +: 5] != 5'd0;
          in_filled[c] = 0;
          in_done[c] = 0;
          in_offset[c] = 4;
          append_flit(c, flit);
          if (in_forward[c]) forward_queue[c].push_back('{{flit[71:32], forward_header(flit[31:0])}, record.time_ns});
          land_complete(c, record.time_ns);
        end
        CTL_BODY, CTL_TAIL: begin
          if (!in_open[c] || (code == CTL_BODY && in_index[c] >= SEGMENT_FLITS - 2)
              || (code == CTL_TAIL && in_index[c] != SEGMENT_FLITS - 2)) begin
            input_protocol_error(c);
          end else begin
            in_index[c]++;
            append_flit(c, flit);
            if (in_forward[c] && !skip_forward[c]) forward_queue[c].push_back('{flit, record.time_ns});
            land_complete(c, record.time_ns);
            if (code == CTL_TAIL) in_open[c] = 0;
          end
        end
        CTL_ABORT, CTL_CUT: begin
          if (!in_open[c]) begin
            input_protocol_error(c);
          end else begin
            if (code == CTL_ABORT) channel_errors_expected[c][1] = 1'b1;
            else channel_errors_expected[c][3] = 1'b1;
            if (in_forward[c] && !skip_forward[c]) forward_queue[c].push_back('{flit, record.time_ns});
            in_open[c] = 0;
          end
        end
        default: input_protocol_error(c);
      endcase
    endfunction

    // Transmit side: forwarded flits against the receive side, own segments
    // against the reference packing

    // Drops the rest of the segment at the head of the expected flits. Where the
    // receive side has not parsed that rest yet, it is dropped as it comes.
    function void drop_rest(input int c);
      while (forward_queue[c].size() > 0 && forward_queue[c][0].flit[71:64] != CTL_HEAD) void'(forward_queue[c].pop_front());
      if (forward_queue[c].size() == 0 && in_open[c] && in_forward[c]) skip_forward[c] = 1;
    endfunction

    // Forward path and TAIL waits

    function void forget_path(input int c);
      path_known[c] = 0;
      owed_known[c] = 0;
    endfunction

    function void restart_path(input int c);
      path_known[c] = 1;
      path_arrival_ns[c] = -1.0e6;
      path_departure_ns[c] = -1.0e6;
      path_busy_ns[c] = -1.0e6;
    endfunction

    // One item through the forward path, in FIFO order. Items that leave
    // nothing at the pins (skipped segments, dropped flits) give no departure
    // and count from their arrival.
    function real path_item(input int c, input real capture_ns, input real departure_ns);
      real earliest;
      real arrival;
      real candidate;
      real end_ns;
      earliest = capture_ns + path_latency[c] * period_ns + period_ns / 2.0;

      // FIFO and queue empty in every cycle between the last item and this one
      if (path_known[c] && earliest - path_busy_ns[c] > 1.5 * period_ns) begin
        if (owed_known[c] && wait_owed[c] && earliest - period_ns > last_wait_ns[c] + 3.5 * period_ns)
          wait_owed[c] = 0;
        if (!owed_known[c] && earliest - path_busy_ns[c] > 4.5 * period_ns) begin
          owed_known[c] = 1;
          wait_owed[c] = 0;
        end
      end

      arrival = earliest;
      if (arrival < path_arrival_ns[c] + period_ns - 0.01) arrival = path_arrival_ns[c] + period_ns;
      if (arrival > path_held_from_ns[c] - 0.01 && arrival < path_held_to_ns[c] + 0.01)
        arrival = path_held_to_ns[c] + period_ns;
      path_arrival_ns[c] = arrival;

      candidate = arrival;
      end_ns = arrival;
      if (departure_ns >= 0.0) begin
        if (candidate < path_departure_ns[c] + period_ns - 0.01) candidate = path_departure_ns[c] + period_ns;
        // A HEAD held at the packer stops the read register from the next cycle
        if (departure_ns > candidate + 0.5 * period_ns) begin
          path_held_from_ns[c] = candidate + 4.0 * period_ns;
          path_held_to_ns[c] = departure_ns + 3.0 * period_ns;
        end
        path_departure_ns[c] = departure_ns;
        end_ns = departure_ns;
      end
      if (end_ns > path_busy_ns[c]) path_busy_ns[c] = end_ns;
      return candidate;
    endfunction

    // A forwarded flit left the east pins. Its latency fixes the path's own
    // once it came after a quiet input with the packer free, and from then
    // on the time it reached the packer is known, so a HEAD can be held to
    // the transmit rules against the own segment on the lanes.
    function void follow_path(input int c, input real capture_ns, input real seen_ns, input bit head);
      real latency;
      real candidate;
      real ahead [$];
      real next;
      int fresh;
      bit after_tail;
      bit own_open;
      int own_flit;
      latency = (seen_ns - period_ns / 2.0 - capture_ns) / period_ns;

      // Captures up to this flit's own. After a quiet input the FIFO and the
      // queue are empty, so the first forwarded flit behind it met an empty path.
      fresh = -1;
      while (path_captures[c].size() > 0 && path_captures[c][0] < capture_ns + 0.01) begin
        next = path_captures[c].pop_front();
        if (next - path_last_capture_ns[c] > 40.0 * period_ns && next - path_last_departure_ns[c] > 30.0 * period_ns)
          fresh = ahead.size();
        path_last_capture_ns[c] = next;
        ahead.push_back(next);
      end
      if (ahead.size() == 0 || ahead[ahead.size() - 1] < capture_ns - 0.01) ahead.push_back(capture_ns);
      path_last_departure_ns[c] = seen_ns;
      if (lossy(c, capture_ns, 0) || lossy(c, seen_ns, 0)) begin
        forget_path(c);
        return;
      end

      // A HEAD right after an own TAIL may have waited for it
      after_tail = head && head_cut_flit[c] == 0 && own_ended[c] && own_last_ns[c] > seen_ns - 1.5 * period_ns;
      if (fresh >= 0 && !path_latency_known[c] && !(head && (after_tail || waited_for_credit(c, seen_ns)))) begin
        path_latency[c] = latency;
        path_latency_known[c] = 1;
      end
      if (!path_latency_known[c]) return;

      for (int k = 0; k < ahead.size() - 1; k++) begin
        if (k == fresh) restart_path(c);
        if (lossy(c, ahead[k], 0)) forget_path(c);
        void'(path_item(c, ahead[k], -1.0));
      end
      if (fresh == ahead.size() - 1) restart_path(c);
      candidate = path_item(c, capture_ns, seen_ns);
      if (!path_known[c]) return;

      // Flits after the HEAD never wait at the packer
      if (!head) begin
        if (seen_ns > candidate + 0.5 * period_ns || seen_ns < candidate - 0.5 * period_ns)
          error($sformatf("channel %0d: forwarded flit captured at %.3f ns left at %.1f ns, due at %.1f ns", c,
                          capture_ns, seen_ns, candidate));
        return;
      end

      own_open = own_head_ns[c] < candidate - 0.5 * period_ns
                 && (head_cut_flit[c] != 0 || !own_ended[c] || own_last_ns[c] > candidate - 0.5 * period_ns);
      if (!own_open) return;
      own_flit = int'((candidate - own_head_ns[c]) / period_ns);

      // Own BODY due: the HEAD goes in the next flit and cuts the own segment there
      if (own_flit < SEGMENT_FLITS - 1) begin
        if (head_cut_flit[c] == 0)
          error($sformatf("channel %0d: forwarded HEAD reached the packer at own flit %0d and left after the own TAIL", c,
                          own_flit));
        else if (head_cut_flit[c] != own_flit || seen_ns > candidate + 0.5 * period_ns)
          error($sformatf("channel %0d: forwarded HEAD reached the packer at own flit %0d and cut it at flit %0d", c,
                          own_flit, head_cut_flit[c]));
        return;
      end

      // Own TAIL due: the HEAD waits one cycle, unless an earlier wait is owed
      if (head_cut_flit[c] == SEGMENT_FLITS - 1 && seen_ns < candidate + 0.5 * period_ns) begin
        if (!owed_known[c]) begin
          tail_cuts_unjudged[c]++;
          owed_known[c] = 1;
          last_wait_ns[c] = -1.0e6;
        end else if (!wait_owed[c]) begin
          error($sformatf("channel %0d: own segment cut at its TAIL by a HEAD captured at %.3f ns, with no TAIL wait owed",
                          c, capture_ns));
        end else begin
          tail_refusals[c]++;
          if (latency > tail_refusal_latency) tail_refusal_latency = latency;
        end
        wait_owed[c] = 1;
      end else if (head_cut_flit[c] == 0 && after_tail && own_last_ns[c] > candidate - 0.5 * period_ns
                   && seen_ns < candidate + 1.5 * period_ns) begin
        if (owed_known[c] && wait_owed[c])
          error($sformatf("channel %0d: forwarded HEAD captured at %.3f ns waited for an own TAIL, with the wait from %.1f ns still owed",
                          c, capture_ns, last_wait_ns[c]));
        tail_waits[c]++;
        if (latency > tail_wait_latency) tail_wait_latency = latency;
        owed_known[c] = 1;
        wait_owed[c] = 1;
        last_wait_ns[c] = candidate;
      end else if (head_cut_flit[c] != 0) begin
        error($sformatf("channel %0d: forwarded HEAD reached the packer at the own TAIL and cut it %.1f cycles later", c,
                        (seen_ns - candidate) / period_ns));
      end else begin
        error($sformatf("channel %0d: forwarded HEAD reached the packer at the own TAIL and left %.1f cycles later", c,
                        (seen_ns - candidate) / period_ns));
      end
    endfunction

    // The figure counts a flit only when its segment's HEAD found credit on
    // arrival and no flit ahead of it was still queued behind a held one. A
    // held flit leaves a queue of its latency above the shortest path, and
    // every idle input cycle after it drains one cycle of that queue. Skipped
    // flits take input cycles too, although they never show on the lanes.
    function void measure_latency(input int c, input real capture_ns, input real seen_ns, input bit head);
      real latency;
      int spent;
      int idle;
      bit behind;
      bit lost;
      bit excluded;
      latency = (seen_ns - period_ns / 2.0 - capture_ns) / period_ns;
      if (head) segment_waited[c] = waited_for_credit(c, seen_ns);

      behind = 0;
      if (queue_cycles[c] > 0.0) begin
        spent = 0;
        foreach (captures[c][k]) begin
          if (captures[c][k] > capture_ns + 0.01) break;
          if (captures[c][k] > queue_capture_ns[c] + 0.01) spent++;
        end
        idle = int'($floor((capture_ns - queue_capture_ns[c]) / period_ns + 0.5)) - spent;
        behind = idle < queue_cycles[c];
      end
      while (captures[c].size() > 0 && captures[c][0] <= capture_ns + 0.01) void'(captures[c].pop_front());

      lost = lossy(c, capture_ns, 0);
      excluded = lost || segment_waited[c] || behind;
      queue_capture_ns[c] = capture_ns;
      queue_cycles[c] = excluded ? latency - PATH_CYCLES_MIN : 0.0;
      if (lost) latency_lost++;
      else if (segment_waited[c]) latency_waited++;
      else if (behind) latency_behind++;

      if (latency > latency_worst) begin
        latency_worst = latency;
        latency_worst_channel = c;
        latency_worst_ns = seen_ns;
      end
      if (excluded) begin
        latency_excluded++;
        return;
      end
      latency_counted++;
      if (latency > latency_max) latency_max = latency;
      if (latency > LATENCY_LIMIT + 0.001)
        error($sformatf("channel %0d: forwarded flit captured at %.3f ns left after %.2f cycles", c, capture_ns, latency));
    endfunction

    function void match_forward(input int c, input logic [71:0] flit, input real seen_ns);
      expected_t expected;
      bit abort;
      abort = flit[71:64] == CTL_ABORT;

      forever begin
        if (forward_queue[c].size() == 0) begin
          if (abort && lossy(c, seen_ns, 0)) begin
            abort_count[c]++;
            return;
          end
          error($sformatf("channel %0d: forwarded flit %h with none expected", c, flit));
          return;
        end

        expected = forward_queue[c][0];
        if (expected.flit === flit) begin
          void'(forward_queue[c].pop_front());
          follow_path(c, expected.capture_ns, seen_ns, flit[71:64] == CTL_HEAD);
          measure_latency(c, expected.capture_ns, seen_ns, flit[71:64] == CTL_HEAD);
          return;
        end

        // A flushed segment ends with an ABORT, a lost one is missing whole
        if (abort && (lossy(c, expected.capture_ns, 0) || lossy(c, seen_ns, 0))) begin
          if (expected.flit[71:64] != CTL_HEAD) drop_rest(c);
          abort_count[c]++;
          return;
        end
        if (expected.flit[71:64] == CTL_HEAD && lossy(c, expected.capture_ns, 0)) begin
          void'(forward_queue[c].pop_front());
          drop_rest(c);
          continue;
        end

        error($sformatf("channel %0d: forwarded flit %h, expected %h (captured at %.3f ns)", c, flit, expected.flit,
                        expected.capture_ns));
        void'(forward_queue[c].pop_front());
        return;
      end
    endfunction

    function void check_own(input int c, input logic [71:0] flit, input int index);
      logic [71:0] expected;
      if (index == 0) own_segment_ok[c] = 1;
      if (gather_sizes[c].size() == 0) begin
        if (own_segment_ok[c]) error($sformatf("channel %0d: own flit %h with no gather running", c, flit));
        own_segment_ok[c] = 0;
        return;
      end

      // A segment sent whole just before a reset downstream is lost there
      if (index == 0 && own_may_skip[c] && flit !== gather_segments[c][0].flits[0] && gather_sizes[c][0] > 1
          && flit === gather_segments[c][1].flits[0]) begin
        void'(gather_segments[c].pop_front());
        gather_sizes[c][0]--;
        own_lost[c]++;
      end
      if (index == 0) own_may_skip[c] = 0;

      expected = (index < SEGMENT_FLITS) ? gather_segments[c][0].flits[index] : '0;
      if (index >= SEGMENT_FLITS || flit !== expected) begin
        if (own_segment_ok[c])
          error($sformatf("channel %0d: own flit %0d is %h, expected %h", c, index, flit, expected));
        own_segment_ok[c] = 0;
        return;
      end

      if (index == SEGMENT_FLITS - 1 && own_segment_ok[c]) begin
        own_whole[c]++;
        void'(gather_segments[c].pop_front());
        gather_sizes[c][0]--;
        if (gather_sizes[c][0] == 0) void'(gather_sizes[c].pop_front());
      end
    endfunction

    // The current gather is forgotten by a core reset
    function void abandon_gather(input int c);
      if (gather_sizes[c].size() == 0) return;
      repeat (gather_sizes[c][0]) void'(gather_segments[c].pop_front());
      void'(gather_sizes[c].pop_front());
    endfunction

    function void take_seen(input int c, input record_t record);
      logic [71:0] flit;
      logic [7:0] code;
      bit own;
      flit = record.flit;
      code = flit[71:64];

      if (record.kind != KIND_FLIT) begin
        if (record.kind == KIND_OWN_RESET && out_open[c] && out_own[c] && out_index[c] >= 4) own_may_skip[c] = 1;
        if (out_open[c] && !out_own[c]) drop_rest(c);
        if (out_open[c] && out_own[c]) own_cuts[c]++;
        if (record.kind == KIND_LINKDOWN) abandon_gather(c);
        out_open[c] = 0;
        own_ended[c] = 1;
        return;
      end

      if (code == CTL_HEAD) begin
        own = int'(flit[4:0]) < OWN_ORIGINS;
        head_cut_flit[c] = 0;
        if (out_open[c] && out_own[c]) begin
          own_cuts[c]++;
          own_cut_places[out_index[c]] = 1'b1;
          head_cut_flit[c] = out_index[c] + 1;
          if (out_index[c] == SEGMENT_FLITS - 2) tail_cuts[c]++;
          own_ended[c] = 1;
        end
        out_open[c] = 1;
        out_own[c] = own;
        out_index[c] = 0;
        if (own) begin
          own_head_ns[c] = record.time_ns;
          own_last_ns[c] = record.time_ns;
          own_ended[c] = 0;
          check_own(c, flit, 0);
        end else begin
          match_forward(c, flit, record.time_ns);
        end
        return;
      end

      if (!out_open[c]) return;
      out_index[c]++;
      if (out_own[c]) begin
        own_last_ns[c] = record.time_ns;
        if (code == CTL_TAIL) own_ended[c] = 1;
        check_own(c, flit, out_index[c]);
      end else begin
        match_forward(c, flit, record.time_ns);
      end
      if (code == CTL_TAIL || code == CTL_ABORT || code == CTL_CUT) out_open[c] = 0;
    endfunction

    function void drain_logs(input real horizon_ns);
      for (int c = 0; c < 4; c++) begin
        while (sent_log[c].size() > 0 && sent_log[c][0].time_ns <= horizon_ns) take_sent(c, sent_log[c].pop_front());
      end
      for (int c = 0; c < 4; c++) begin
        while (seen_log[c].size() > 0 && seen_log[c][0].time_ns <= horizon_ns) take_seen(c, seen_log[c].pop_front());
      end
    endfunction

    function void expect_gather();
      for (int c = 0; c < 4; c++) begin
        if (store_segments[c].size() == 0) continue;
        foreach (store_segments[c][i]) gather_segments[c].push_back(store_segments[c][i]);
        gather_sizes[c].push_back(store_segments[c].size());
      end
    endfunction

    function bit gathers_done();
      for (int c = 0; c < 4; c++) begin
        if (gather_sizes[c].size() > 0) return 0;
      end
      return 1;
    endfunction

    function void final_stream_checks();
      for (int c = 0; c < 4; c++) begin
        while (forward_queue[c].size() > 0 && lossy(c, forward_queue[c][0].capture_ns, 0))
          void'(forward_queue[c].pop_front());
        if (forward_queue[c].size() > 0)
          error($sformatf("channel %0d: %0d forwarded flits never left, first %h captured at %.1f ns", c,
                          forward_queue[c].size(), forward_queue[c][0].flit, forward_queue[c][0].capture_ns));
        if (out_open[c]) error($sformatf("channel %0d: segment left open on tx_lanes", c));
      end
    endfunction

    function void report_latency();
      $display("forward latency: longest %.2f cycles over %0d flits that found credit, %0d flits left out", latency_max,
               latency_counted, latency_excluded);
      $display("left out: %0d around resets, %0d in segments whose HEAD waited for credit, %0d queued behind a held flit",
               latency_lost, latency_waited, latency_behind);
      $display("worst latency of any forwarded flit: %.2f cycles (channel %0d, seen at %.1f ns)", latency_worst,
               latency_worst_channel, latency_worst_ns);
      $display("own segments: %0d %0d %0d %0d whole, %0d %0d %0d %0d cut, %0d %0d %0d %0d lost downstream", own_whole[0],
               own_whole[1], own_whole[2], own_whole[3], own_cuts[0], own_cuts[1], own_cuts[2], own_cuts[3], own_lost[0],
               own_lost[1], own_lost[2], own_lost[3]);
      $display("TAIL waits: %0d %0d %0d %0d, own segments cut at their TAIL with a wait owed %0d %0d %0d %0d, not judged %0d %0d %0d %0d",
               tail_waits[0], tail_waits[1], tail_waits[2], tail_waits[3], tail_refusals[0], tail_refusals[1],
               tail_refusals[2], tail_refusals[3], tail_cuts_unjudged[0], tail_cuts_unjudged[1], tail_cuts_unjudged[2],
               tail_cuts_unjudged[3]);
    endfunction


  endclass

  scoreboard board;

  // Random data and segments

  function automatic bf16_t normal_value(input int spread); /*verilator no_inline_task*/
    logic [7:0] exponent;
    exponent = 8'(127 - spread + int'($urandom_range(2 * spread, 0)));
    return {1'($urandom), exponent, 7'($urandom)};
  endfunction

  function automatic block_t normal_block(input int spread); /*verilator no_inline_task*/
    block_t b;
    foreach (b[i]) b[i] = normal_value(spread);
    return b;
  endfunction

  function automatic bit chance(input int percent); /*verilator no_inline_task*/
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  // Raw FP8 blocks take any scale and element byte
  function automatic coded_block_t random_coded(input logic format, input int density, input bit raw); /*verilator no_inline_task*/
    coded_block_t block;
    block_t b;
    if (format == FORMAT_FP8 && raw) begin
      foreach (block.bytes[j]) block.bytes[j] = (j < 33) ? 8'($urandom) : 8'h00;
      block.length = 33;
      return block;
    end
    foreach (b[i]) b[i] = (format == FORMAT_FP8 || chance(density)) ? normal_value(20) : 16'h0000;
    block.length = encode(b, format, block.bytes);
    return block;
  endfunction

  // Blocks for one segment, as many as fit
  function automatic void fitting_blocks(input logic format, input int density, input int most,
                                         output coded_block_t blocks[$]); /*verilator no_inline_task*/
    coded_block_t block;
    int used;
    blocks.delete();
    used = 0;
    while (blocks.size() < most) begin
      block = random_coded(format, density, 0);
      if (used + block.length > PAYLOAD_BYTES) break;
      blocks.push_back(block);
      used += block.length;
    end
  endfunction

  function automatic void build_segment(input logic [4:0] origin, input logic format, input logic [4:0] hops,
                                        input int first, input coded_block_t blocks[$], output segment_t seg); /*verilator no_inline_task*/
    byte_t payload [68];
    int used;
    foreach (payload[j]) payload[j] = 8'h00;
    used = 0;
    foreach (blocks[k]) begin
      for (int j = 0; j < blocks[k].length; j++) payload[used + j] = blocks[k].bytes[j];
      used += blocks[k].length;
    end
    segment_of(make_header(origin, format, hops, 5'(blocks.size()), 10'(first)), payload, used, seg);
  endfunction

  function automatic logic [4:0] random_origin(); /*verilator no_inline_task*/
    return 5'($urandom_range(31, OWN_ORIGINS));
  endfunction

  function automatic void push_segment(input int c, input logic format, input logic [4:0] hops, input int first,
                                       input coded_block_t blocks[$], input int idle_percent);
    segment_t seg;
    build_segment(random_origin(), format, hops, first, blocks, seg);
    for (int f = 0; f < SEGMENT_FLITS; f++) begin
      if (idle_percent > 0 && chance(idle_percent)) push_flit(c, {CTL_IDLE, 64'd0});
      push_flit(c, seg[f]);
    end
  endfunction

  // First block index in [low, high - span] on the given lane
  function automatic int random_first(input int lane, input int low, input int high, input int span); /*verilator no_inline_task*/
    int low_step;
    int high_step;
    low_step = (low - lane + 3) / 4;
    high_step = (high - span - lane) / 4;
    if (high_step < low_step) high_step = low_step;
    return lane + 4 * int'($urandom_range(high_step, low_step));
  endfunction

  function automatic void make_traffic(input int c);
    logic format;
    logic [4:0] hops;
    coded_block_t blocks [$];
    coded_block_t block;
    int used;
    format = chance(profile[c].sparse) ? FORMAT_SPARSE : FORMAT_FP8;
    hops = chance(profile[c].hop0) ? 5'd0 : 5'($urandom_range(30, 1));
    used = 0;

    if (format == FORMAT_FP8) begin
      blocks.push_back(random_coded(format, 0, profile[c].raw && chance(50)));
      if (!chance(profile[c].padded)) blocks.push_back(random_coded(format, 0, profile[c].raw && chance(50)));
    end else begin
      while (blocks.size() < MAX_BLOCKS) begin
        block = random_coded(format, profile[c].density, 0);
        if (used + block.length > PAYLOAD_BYTES) break;
        blocks.push_back(block);
        used += block.length;
      end
    end
    push_segment(c, format, hops, random_first(profile[c].lane, profile[c].low, profile[c].high, 4 * (blocks.size() - 1)),
                 blocks, profile[c].idle);
  endfunction

  function automatic void set_profile(input int c, input int hop0, input int sparse, input int density, input int idle);
    profile[c] = '{hop0, sparse, density, idle, 64, 511, c, 1, 5};
  endfunction

  // Every cycle: lagged checks, traffic and the error limit
  always @(posedge clk_core) begin
    if (scoreboard_on) board.drain_logs($realtime - LAG_CYCLES * period_ns);
    for (int c = 0; c < 4; c++) begin
      if (traffic_on[c] && up_pending[c] < 12) begin
        make_traffic(c);
        up_pending[c] += SEGMENT_FLITS;
      end
    end
    if (total_errors() > 40) begin
      $display("BENCH FAIL (stopped after %0d errors)", total_errors());
      $finish;
    end
  end

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("ERROR %0t: watchdog, test %s did not finish", $realtime, test);
    $display("BENCH FAIL");
    $finish;
  end

  // Waiting

  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // Register access through the ring

  // One process runs every register packet, so that the ring master's tasks
  // are built once rather than at every call
  logic [7:0] request_address = '0;
  logic [31:0] request_value = '0;
  bit request_write = 0;
  int requests = 0;
  int requests_served = 0;

  initial begin
    forever begin
      wait (requests != requests_served);
      if (request_write) u_ring.write(request_address, request_value);
      else u_ring.read(request_address, request_value);
      requests_served++;
    end
  end

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    request_address = address;
    request_value = value;
    request_write = 1;
    requests++;
    wait (requests_served == requests);
    case (address)
      REG_TILE: tile_reg = value[4:0];
      REG_HOPS: hops_reg = value[4:0];
      REG_FORMAT: format_reg = value[0];
      REG_BASE: base_reg = value[8:0];
      REG_XBAR: begin
        xbar_reg = value[7:0];
        board.set_xbar(value[7:0]);
      end
      default: ;
    endcase
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    request_address = address;
    request_write = 0;
    requests++;
    wait (requests_served == requests);
    value = request_value;
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  // Writes are applied within 8 cfg_clk cycles and mirrored within 8 more
  task automatic settle();
    cfg_cycles(18);
  endtask

  // Reset values after a core reset
  function automatic void core_registers_reset();
    tile_reg = 5'd0;
    hops_reg = 5'd30;
    format_reg = 1'b0;
    base_reg = 9'd0;
    xbar_reg = 8'hE4;
    board.set_xbar(8'hE4);
    for (int c = 0; c < 4; c++) board.store_segments[c].delete();
    board.top_errors_expected = '0;
  endfunction

  // Chunks and gathers

  // Puts a chunk on the local port and sets what it must leave behind
  function automatic int queue_chunk(input block_t blocks[$], input bit odd_end);
    coded_block_t channel_blocks [4][$];
    stored_segment_t segments [$];
    block_t extra;
    int dropped;
    int index;
    int beats;

    for (int k = 0; k < blocks.size(); k++) begin
      index = int'(base_reg) + k;
      u_host.push_write(beat_of(blocks[k], 0), 1'b0);
      u_host.push_write(beat_of(blocks[k], 1), k == blocks.size() - 1 && !odd_end);
      if (index >= WINDOW_BLOCKS) begin
        board.top_errors_expected[3] = 1'b1;
      end else begin
        board.land_block(index, blocks[k], 1, xbar_reg);
        channel_blocks[index % 4].push_back(coded(blocks[k], format_reg, index));
      end
    end
    beats = 2 * blocks.size();

    // A last beat that starts a block is written and left out of the stores
    if (odd_end) begin
      extra = normal_block(10);
      index = int'(base_reg) + blocks.size();
      u_host.push_write(beat_of(extra, 0), 1'b1);
      beats++;
      board.top_errors_expected[2] = 1'b1;
      if (index >= WINDOW_BLOCKS) begin
        board.top_errors_expected[3] = 1'b1;
      end else begin
        board.land_row(index, 0, row_of(extra, 0), 1, xbar_reg);
        board.land_row(index, 1, row_of(extra, 1), 1, xbar_reg);
      end
    end

    for (int c = 0; c < 4; c++) begin
      void'(pack(channel_blocks[c], tile_reg, format_reg, hops_reg, segments, dropped));
      if (dropped > 0) board.top_errors_expected[1] = 1'b1;
      board.store_segments[c] = segments;
    end
    return beats;
  endfunction

  task automatic load_chunk(input block_t blocks[$], input bit odd_end);
    longint start;
    int beats;
    start = u_host.writes_accepted;
    beats = queue_chunk(blocks, odd_end);
    wait_writes(start + beats, 20 * beats + 2000);
  endtask

  task automatic wait_writes(input longint count, input int limit);
    int waited;
    waited = 0;
    while (u_host.writes_accepted < count && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (u_host.writes_accepted < count)
      error($sformatf("local writes stalled: %0d of %0d beats taken", u_host.writes_accepted, count));
  endtask


  task automatic start_gather();
    board.expect_gather();
    reg_write(REG_COMMAND, 32'd1);
  endtask


  task automatic wait_gathers(input int limit);
    int waited;
    longint heads [4];
    int quiet [4];
    waited = 0;
    heads = down_own_heads;
    quiet = '{0, 0, 0, 0};
    while (!board.gathers_done() && waited < limit) begin
      cycles(10);
      waited += 10;

      // The last segment of a gather can be lost in a reset downstream
      for (int c = 0; c < 4; c++) begin
        quiet[c] = (down_own_heads[c] == heads[c]) ? quiet[c] + 10 : 0;
        heads[c] = down_own_heads[c];
        if (quiet[c] > LAG_CYCLES + 300 && board.own_may_skip[c] && board.gather_sizes[c].size() > 0
            && board.gather_sizes[c][0] == 1) begin
          board.abandon_gather(c);
          board.own_lost[c]++;
        end
      end
    end
    if (!board.gathers_done()) begin
      for (int c = 0; c < 4; c++) begin
        if (board.gather_sizes[c].size() > 0)
          error($sformatf("channel %0d: %0d own segments of the gather never sent whole", c, board.gather_segments[c].size()));
      end
    end
  endtask

  // Resets

  task automatic wait_grants(input longint up_before[4], input longint down_before[4], input bit [3:0] which,
                             input bit transmit);
    int waited;
    bit missing;
    waited = 0;
    do begin
      cycles(1);
      waited++;
      missing = 0;
      for (int c = 0; c < 4; c++) begin
        if (which[c] && (up_grants[c] <= up_before[c] || (transmit && down_grants[c] <= down_before[c]))) missing = 1;
      end
    end while (missing && waited < 400);
    for (int c = 0; c < 4; c++) begin
      if (which[c] && up_grants[c] <= up_before[c]) error($sformatf("channel %0d: no GRANT on rx_credit after reset", c));
      if (which[c] && transmit && down_grants[c] <= down_before[c])
        error($sformatf("channel %0d: tx_lanes stayed in LINKDOWN", c));
    end
  endtask

  task automatic core_reset_begin(output longint up_before[4], output longint down_before[4]);
    @(posedge clk_core);
    #(0.25 * period_ns);
    for (int c = 0; c < 4; c++) begin
      board.open_window(c, 1);
      mark_input(c, KIND_CORE_RESET_BEGIN);
      board.channel_errors_exact[c] = 0;
    end
    up_before = up_grants;
    down_before = down_grants;
    board.top_errors_exact = 0;
    core_rst_n = 1'b0;
    core_registers_reset();
  endtask

  task automatic core_reset_end(input longint up_before[4], input longint down_before[4]);
    core_rst_n = 1'b1;
    release_ns = $realtime;
    u_host.forget();
    for (int c = 0; c < 4; c++) mark_input(c, KIND_RESET_END);
    wait_grants(up_before, down_before, 4'hF, 1);
    for (int c = 0; c < 4; c++) begin
      if (up_grants[c] > up_before[c] && up_grant_ns[c] > release_ns + GRANT_LIMIT * period_ns)
        error($sformatf("channel %0d: GRANT %.2f cycles after core_rst_n rose", c, (up_grant_ns[c] - release_ns) / period_ns));
    end
    for (int c = 0; c < 4; c++) board.close_windows(c, up_grant_ns[c] + 0.1);
  endtask

  task automatic core_reset(input int length);
    longint up_before [4];
    longint down_before [4];
    core_reset_begin(up_before, down_before);
    #(length * period_ns);
    core_reset_end(up_before, down_before);
  endtask

  task automatic rx_reset(input int c, input int length);
    longint up_before [4];
    longint down_before [4];
    @(posedge rx_clk[c]);
    #(0.25 * period_ns);
    board.open_window(c, 1);
    mark_input(c, KIND_RESET_BEGIN);
    board.channel_errors_exact[c] = 0;
    up_before = up_grants;
    down_before = down_grants;
    rx_rst_n[c] = 1'b0;
    #(length * period_ns);
    rx_rst_n[c] = 1'b1;
    mark_input(c, KIND_RESET_END);
    wait_grants(up_before, down_before, 4'(1 << c), 0);
    board.close_windows(c, up_grant_ns[c] + 0.1);
  endtask

  task automatic cfg_reset(input int length);
    @(posedge cfg_clk);
    #(0.25 * cfg_period_ns);
    cfg_rst_n = 1'b0;
    #(length * cfg_period_ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic upstream_reset(input int c, input int length);
    longint up_before [4];
    longint down_before [4];
    board.open_window(c, 1);
    board.channel_errors_exact[c] = 0;
    up_before = up_grants;
    down_before = down_grants;
    upstream_link_reset(c, length);
    wait_grants(up_before, down_before, 4'(1 << c), 0);
    board.close_windows(c, up_grant_ns[c] + 0.1);
  endtask

  task automatic downstream_reset(input int c, input int length);
    longint earlier;
    int waited;
    board.open_window(c, 0);
    earlier = down_grants[c];
    downstream_link_reset(c, length);
    waited = 0;
    while (down_grants[c] <= earlier && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (down_grants[c] <= earlier) error($sformatf("channel %0d: tx_lanes stayed in LINKDOWN", c));
    board.close_windows(c, $realtime + 2.0 * period_ns);
  endtask

  // Run start and end

  function automatic real rx_phase_choice();
    real phase;
    do phase = $itor($urandom_range(990, 10)) / 1000.0;
    while (phase > 0.48 && phase < 0.52);
    return phase * period_ns;
  endfunction

  task automatic power_up(input real phases[4]);
    for (int c = 0; c < 4; c++) begin
      start_rx_clock(c, phases[c]);
      board.channel_errors_expected[c] = '0;
      board.channel_errors_exact[c] = 1;
    end
    cycles(20);
    checks_on = 1;
    for (int c = 0; c < 4; c++) release_downstream(c);
    cycles(80);
    @(negedge clk_core);
    core_rst_n = 1'b1;
    rx_rst_n = 4'hF;
    cfg_rst_n = 1'b1;
    scoreboard_on = 1;
    begin
      longint zeros [4];
      zeros = '{0, 0, 0, 0};
      wait_grants(zeros, zeros, 4'hF, 1);
    end
    cfg_cycles(12);
  endtask

  task automatic power_up_random();
    real phases [4];
    foreach (phases[c]) phases[c] = rx_phase_choice();
    power_up(phases);
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      cycles(10);
      waited += 10;
      busy = 0;
      for (int c = 0; c < 4; c++) begin
        if (up_pending[c] != 0 || !up_idle[c] || !down_quiet[c]) busy = 1;
      end
    end while (busy && waited < limit);
    if (busy) error("traffic did not drain");
  endtask


  // Reads every word with a known row and compares it with the banks
  task automatic check_window();
    int words [$];
    int waited;
    int block;
    int row;
    logic [127:0] half;
    int mismatches;
    for (int w = 0; w < 2 * WINDOW_BLOCKS; w++) begin
      if (board.row_known(w / 2, word_row(w, 0), xbar_reg) || board.row_known(w / 2, word_row(w, 1), xbar_reg)) words.push_back(w);
    end
    u_host.responses.delete();
    foreach (words[i]) u_host.push_read(10'(words[i]));

    waited = 0;
    while (u_host.responses.size() < words.size() && waited < 8 * words.size() + 2000) begin
      cycles(1);
      waited++;
    end
    if (u_host.responses.size() < words.size())
      error($sformatf("window check: %0d of %0d reads answered", u_host.responses.size(), words.size()));

    mismatches = 0;
    foreach (u_host.responses[i]) begin
      if (u_host.responses[i].address != 10'(words[i])) error("window check: responses out of order");
      for (int h = 0; h < 2; h++) begin
        block = words[i] / 2;
        row = word_row(words[i], h);
        half = u_host.responses[i].data[128 * h +: 128];
        if (!board.row_matches(block, row, half, xbar_reg)) begin
          mismatches++;
          if (mismatches <= 8)
            error($sformatf("window block %0d row %0d reads %h, expected %h", block, row, half,
                            board.row_expected(block, row, xbar_reg)));
        end
      end
    end
    $display("window check: %0d words read, %0d rows wrong", words.size(), mismatches);
  endtask

  // Window check once the lagged records of the quiet link are taken
  task automatic check_window_now();
    cycles(LAG_CYCLES + 20);
    board.drain_logs($realtime);
    check_window();
  endtask

  task automatic check_errors_register();
    logic [31:0] value;
    logic [3:0] got;
    reg_read(REG_ERRORS, value);
    for (int c = 0; c < 4; c++) begin
      got = value[4 * c +: 4];
      if ((got & board.channel_errors_expected[c]) != board.channel_errors_expected[c])
        error($sformatf("ERRORS of channel %0d is %b, expected bits %b set", c, got, board.channel_errors_expected[c]));
      if (board.channel_errors_exact[c] && got != board.channel_errors_expected[c])
        error($sformatf("ERRORS of channel %0d is %b, expected exactly %b", c, got, board.channel_errors_expected[c]));
    end
    got = value[19:16];
    if ((got & board.top_errors_expected) != board.top_errors_expected)
      error($sformatf("ERRORS bits 19:16 are %b, expected bits %b set", got, board.top_errors_expected));
    if (board.top_errors_exact && got != board.top_errors_expected)
      error($sformatf("ERRORS bits 19:16 are %b, expected exactly %b", got, board.top_errors_expected));
    if (value[31:20] != 0) error($sformatf("ERRORS reads %h with reserved bits set", value));
  endtask

  task automatic finish_run();
    for (int c = 0; c < 4; c++) traffic_on[c] = 0;
    wait_drained(20000);
    wait_gathers(40000);
    wait_drained(20000);
    cycles(LAG_CYCLES + 50);
    board.drain_logs(1.0e30);
    board.final_stream_checks();
    for (int c = 0; c < 4; c++) check_upstream_quiet(c);
    check_window();
    check_errors_register();
    board.report_latency();
  endtask

  function automatic string one_decimal(input real value); /*verilator no_inline_task*/
    return $sformatf("%.1f", $ceil(value * 10.0 - 0.0001) / 10.0);
  endfunction


  task automatic end_run();
    int total;
    total = total_errors();
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Shared steps of the tests

  function automatic void traffic_all(input bit on);
    for (int c = 0; c < 4; c++) traffic_on[c] = on;
  endfunction

  function automatic block_t random_chunk_block(); /*verilator no_inline_task*/
    return normal_block(10);
  endfunction

  task automatic new_chunk(input int count, input bit odd_end);
    block_t chunk [$];
    for (int k = 0; k < count; k++) chunk.push_back(random_chunk_block());
    load_chunk(chunk, odd_end);
  endtask

  // Waits until channel c is forwarding a segment, at most at flit 2
  task automatic wait_forwarding(input int c);
    int waited;
    waited = 0;
    while (!(down_open[c] && !down_open_own[c] && down_index[c] <= 2) && waited < 3000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 3000) error($sformatf("channel %0d: no forwarded segment to reset under", c));
  endtask

  task automatic wait_segment_open(input int c);
    int waited;
    waited = 0;
    while (!down_open[c] && waited < 3000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 3000) error($sformatf("channel %0d: no segment open on tx_lanes", c));
  endtask

  // Sustained rate of every channel over a window, which must reach 0.98
  task automatic measure_rates(input int window, output real lowest);
    longint start [4];
    real rate;
    start = up_accepted;
    board.window_start_ns = $realtime;
    cycles(window);
    board.window_end_ns = $realtime;
    lowest = 1.0;
    for (int c = 0; c < 4; c++) begin
      rate = real'(up_accepted[c] - start[c]) / window;
      $display("channel %0d: %.4f flits per cycle over %0d cycles", c, rate, window);
      if (rate < lowest) lowest = rate;
      if (rate < 0.98) error($sformatf("channel %0d: sustained %.4f flits per cycle", c, rate));
    end
  endtask

  // A HOPS write whose transfer meets a reset k cfg_clk cycles after its command beat
  task automatic write_meets_reset(input int k, input bit core, input logic [4:0] value);
    fork
      begin
        u_ring.drive(1'b1, u_ring.command(OP_WRITE, 5'd0, REG_HOPS));
        u_ring.drive(1'b1, 32'(value));
        u_ring.drive(1'b0, '0);
      end
      begin
        if (k > 0) cfg_cycles(k);
        if (core) begin
          #(0.3 * cfg_period_ns);
          core_reset(64);
        end else begin
          cfg_reset(4);
        end
      end
    join
    u_ring.last_write_cycle = u_ring.cycle;
  endtask

  task automatic all_resets_minimum();
    longint up_before [4];
    longint down_before [4];
    for (int c = 0; c < 4; c++) begin
      board.open_window(c, 1);
      mark_input(c, KIND_CORE_RESET_BEGIN);
      board.channel_errors_exact[c] = 0;
    end
    up_before = up_grants;
    down_before = down_grants;
    board.top_errors_exact = 0;
    @(posedge clk_core);
    #(0.25 * period_ns);
    core_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    cfg_rst_n = 1'b0;
    core_registers_reset();
    fork
      begin
        #(4 * cfg_period_ns);
        cfg_rst_n = 1'b1;
      end
      begin
        #(32 * period_ns);
        rx_rst_n = 4'hF;
      end
      begin
        #(64 * period_ns);
      end
    join
    core_reset_end(up_before, down_before);
  endtask

  // Blocks with the encoder's corner values
  function automatic block_t corner_block(input int kind); /*verilator no_inline_task*/
    block_t b;
    logic [7:0] top;
    b = normal_block(3);
    top = 8'(100 + 13 * kind % 60);
    case (kind % 12)
      0: foreach (b[i]) b[i] = 16'h0000;
      1: foreach (b[i]) b[i] = 16'h8000;
      2: foreach (b[i]) begin
        if (i % 4 == 0) b[i] = 16'h7FC1;
        else if (i % 4 == 1) b[i] = 16'hFF80;
        else if (i % 4 == 2) b[i] = 16'h7F80;
      end
      3: foreach (b[i]) b[i] = {1'(i), top, 7'(96 + i)};
      4: foreach (b[i]) b[i] = (i == 0) ? {1'b0, top, 7'd0} : {1'(i), 8'(int'(top) - 7 - i % 10), 7'($urandom)};
      5: foreach (b[i]) b[i] = (i == 0) ? {1'b0, top, 7'd0} : {1'(i), 8'(int'(top) - i % 3), 3'(i), 4'b1000};
      6: foreach (b[i]) if (i % 3 == 0) b[i] = {1'(i), 8'd0, 7'(i + 1)};
      7: foreach (b[i]) b[i] = {1'(i), 8'd254, 7'(4 * i)};
      8: foreach (b[i]) b[i] = {1'(i), 8'(1 + i % 8), 7'(3 * i)};
      9: foreach (b[i]) b[i] = {1'($urandom), 8'($urandom_range(154, 100)), 7'($urandom)};
      10: foreach (b[i]) b[i] = (i % 2 == 0) ? 16'h0000 : (i % 4 == 1) ? 16'h8000 : normal_value(5);
      default: ;
    endcase
    return b;
  endfunction

  // Raw FP8 block for one scale: every subnormal of both signs, a normal with
  // each exponent field from 1 to 15, a NaN and a negative zero
  function automatic coded_block_t threshold_block(input logic [7:0] scale); /*verilator no_inline_task*/
    coded_block_t block;
    foreach (block.bytes[j]) block.bytes[j] = 8'h00;
    block.bytes[0] = scale;
    for (int i = 0; i < 7; i++) begin
      block.bytes[1 + i] = 8'(i + 1);
      block.bytes[8 + i] = 8'h80 | 8'(i + 1);
    end
    for (int e = 1; e < 16; e++) block.bytes[14 + e] = {1'(e), 4'(e), (e == 15) ? 3'd6 : 3'(3 * e)};
    block.bytes[30] = {1'(scale), 4'd8, 3'(scale)};
    block.bytes[31] = 8'h7F;
    block.bytes[32] = 8'h80;
    block.length = 33;
    return block;
  endfunction

  // Sparse block with the given number of values at the start of each row
  function automatic block_t row_filled_block(input int counts[4]); /*verilator no_inline_task*/
    block_t b;
    foreach (b[i]) b[i] = (i % 8 < counts[i / 8]) ? normal_value(20) : 16'h0000;
    return b;
  endfunction

  // Element 0 of each half is finite, NaN or infinite, in every pairing with
  // the other half and with the next block
  function automatic block_t special_edge_block(input int k); /*verilator no_inline_task*/
    block_t b;
    bf16_t special [3];
    b = normal_block(3);
    special[0] = normal_value(3);
    special[1] = {1'($urandom), 8'hFF, 7'($urandom_range(127, 1))};
    special[2] = {1'($urandom), 8'hFF, 7'd0};
    b[0] = special[k % 3];
    b[16] = special[(k / 3) % 3];
    return b;
  endfunction

  // Tests

  // All four channels at line rate, own segments injected in the gaps
  task automatic test_workload();
    real lowest;
    power_up_random();
    reg_write(REG_TILE, 32'd3);
    settle();
    new_chunk(64, 0);

    for (int c = 0; c < 4; c++) begin
      set_profile(c, 30, 0, 0, 0);
      profile[c].padded = 0;
    end
    traffic_all(1);
    start_gather();
    cycles(600);
    measure_rates(2400, lowest);
    lowest_rate = lowest;
  endtask

  // A 90% sparse stream, and small sparse blocks at every offset
  task automatic test_sparse();
    bit covered [72][2];
    int made;
    int used;
    coded_block_t blocks [$];
    coded_block_t block;
    block_t b;
    power_up_random();
    reg_write(REG_TILE, 32'd2);
    settle();

    // Known FP8 content under the sparse segments, so that padding read as blocks shows
    for (int c = 0; c < 4; c++) begin
      for (int first = 384 + c; first < WINDOW_BLOCKS; first += 8) begin
        blocks.delete();
        blocks.push_back(random_coded(FORMAT_FP8, 0, 0));
        blocks.push_back(random_coded(FORMAT_FP8, 0, 0));
        push_segment(c, FORMAT_FP8, 5'd0, first, blocks, 0);
      end
    end
    wait_drained(5000);

    // Blocks of 4 and 6 bytes starting at every even byte of a segment: a 6-byte
    // block after m 4-byte ones, with or without a 6-byte block in front
    foreach (covered[i, j]) covered[i][j] = 0;
    made = 0;
    for (int lead = 0; lead < 2; lead++) begin
      for (int m = 0; m < 18; m++) begin
        blocks.delete();
        used = 0;
        while (blocks.size() < MAX_BLOCKS) begin
          foreach (b[i]) b[i] = 16'h0000;
          if ((lead == 1 && blocks.size() == 0) || blocks.size() == lead + m) b[$urandom_range(31, 0)] = normal_value(20);
          block = coded(b, FORMAT_SPARSE, 0);
          if (used + block.length > PAYLOAD_BYTES) break;
          covered[4 + used][block.length == 6] = 1;
          blocks.push_back(block);
          used += block.length;
        end
        push_segment(made % 4, FORMAT_SPARSE, chance(50) ? 5'd0 : 5'($urandom_range(30, 1)),
                     random_first(made % 4, 384, 511, 4 * (blocks.size() - 1)), blocks, 10);
        made++;
      end
    end

    // Rows of eight values from every even byte of a flit, behind a block of
    // lead values. Eight segments in a row of each kind start at every window slot.
    for (int lead = 0; lead < 8; lead++) begin
      for (int round = 0; round < 8; round++) begin
        for (int c = 0; c < 4; c++) begin
          blocks.delete();
          blocks.push_back(coded(row_filled_block('{lead, 0, 0, 0}), FORMAT_SPARSE, 0));
          blocks.push_back(coded(row_filled_block('{8, round % 4, 8, (round / 2) % 3}), FORMAT_SPARSE, 0));
          push_segment(c, FORMAT_SPARSE, 5'(round % 2), random_first(c, 384, 511, 4), blocks, 0);
        end
      end
    end

    for (int offset = 4; offset <= 68; offset += 2) begin
      if (offset == 6) continue;
      if (!covered[offset][0]) error($sformatf("no 4-byte block at byte %0d", offset));
      if (offset <= 66 && !covered[offset][1]) error($sformatf("no 6-byte block at byte %0d", offset));
    end
    wait_drained(20000);

    // Padding after a few blocks is not read as all-zero blocks
    for (int c = 0; c < 4; c++) begin
      for (int n = 1; n <= 3; n++) begin
        blocks.delete();
        for (int k = 0; k < n; k++) begin
          foreach (b[i]) b[i] = 16'h0000;
          if (k == 1) b[7] = normal_value(5);
          blocks.push_back(coded(b, FORMAT_SPARSE, 0));
        end
        push_segment(c, FORMAT_SPARSE, 5'(n - 1), random_first(c, 384, 440, 4 * (n - 1)), blocks, 0);
      end
    end
    wait_drained(20000);

    // Landing-limited stream
    for (int c = 0; c < 4; c++) set_profile(c, 30, 100, 10, 0);
    traffic_all(1);
    cycles(3000);
  endtask

  // Injection and forwarding from the first cycle, and preemption at every flit
  task automatic test_start();
    coded_block_t blocks [$];
    segment_t seg;
    longint reset_cycle;
    int cut_places;
    int wait_offset [4];
    longint waits_before [4];
    longint refusals_before [4];
    longint tail_cuts;
    longint refusals;
    power_up_random();
    reg_write(REG_TILE, 32'd1);
    settle();
    new_chunk(16, 0);

    for (int c = 0; c < 4; c++) set_profile(c, 0, 0, 0, 0);
    traffic_all(1);
    start_gather();
    cycles(1500);
    traffic_all(0);
    wait_drained(5000);
    wait_gathers(20000);

    // The tx side is held in LINKDOWN, then a forwarded HEAD meets the own
    // segment one cycle later each time, up to where its TAIL is due
    wait_offset = '{-1, -1, -1, -1};
    for (int d = 0; d < 20; d++) begin
      waits_before = board.tail_waits;
      for (int c = 0; c < 4; c++) begin
        `ON_CHANNEL(c, u_downstream.request_reset(400))
      end
      reset_cycle = channel[0].u_downstream.cycle;
      start_gather();
      while (channel[0].u_downstream.cycle < reset_cycle + 388 + d) cycles(1);
      for (int c = 0; c < 4; c++) begin
        blocks.delete();
        blocks.push_back(random_coded(FORMAT_FP8, 0, 1));
        blocks.push_back(random_coded(FORMAT_FP8, 0, 1));
        push_segment(c, FORMAT_FP8, 5'd3, random_first(c, 64, 511, 4), blocks, 0);
      end
      wait_gathers(3000);
      wait_drained(3000);
      for (int c = 0; c < 4; c++) begin
        if (wait_offset[c] < 0 && board.tail_waits[c] > waits_before[c]) wait_offset[c] = d;
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (wait_offset[c] < 0) error($sformatf("channel %0d: no forwarded HEAD waited for an own TAIL", c));
    end

    // The first HEAD waits for the TAIL of the first own segment, and its
    // segment, a skipped one and a second forwarded segment follow back to
    // back. The second own segment starts while the skipped flits pass, and
    // the second HEAD reaches the packer where that segment's TAIL is due
    // once the skipped length is right. The first wait is still owed then:
    // with no gap the FIFO never runs empty, with two idle cycles after the
    // first HEAD it is empty only within four cycles of the wait, and with
    // one idle cycle after flit 3 it is empty only while the queue is not.
    // The credit return delay is fixed, so that the second own segment
    // starts in the same cycle each time.
    for (int c = 0; c < 4; c++) set_return_delay(c, 5, 5);
    for (int gap = 0; gap < 3; gap++) begin
      refusals_before = board.tail_refusals;
      for (int skipped = 4; skipped < 14; skipped++) begin
        for (int c = 0; c < 4; c++) begin
          `ON_CHANNEL(c, u_downstream.request_reset(400))
        end
        reset_cycle = channel[0].u_downstream.cycle;
        start_gather();
        for (int d = 0; d < 20; d++) begin
          while (channel[0].u_downstream.cycle < reset_cycle + 388 + d) cycles(1);
          for (int c = 0; c < 4; c++) begin
            if (wait_offset[c] != d) continue;
            blocks.delete();
            blocks.push_back(random_coded(FORMAT_FP8, 0, 1));
            blocks.push_back(random_coded(FORMAT_FP8, 0, 1));
            build_segment(random_origin(), FORMAT_FP8, 5'd3, random_first(c, 64, 511, 4), blocks, seg);
            for (int f = 0; f < SEGMENT_FLITS; f++) begin
              push_flit(c, seg[f]);
              if (gap == 1 && f == 0) repeat (2) push_flit(c, {CTL_IDLE, 64'd0});
              if (gap == 2 && f == 3) push_flit(c, {CTL_IDLE, 64'd0});
            end
            for (int f = 0; f < skipped; f++) begin
              if (f % SEGMENT_FLITS == 0)
                build_segment(random_origin(), FORMAT_FP8, 5'd0, random_first(c, 64, 511, 4), blocks, seg);
              push_flit(c, seg[f % SEGMENT_FLITS]);
            end
            push_segment(c, FORMAT_FP8, 5'd3, random_first(c, 64, 511, 4), blocks, 0);
          end
        end
        wait_gathers(3000);
        wait_drained(3000);
      end
      for (int c = 0; c < 4; c++) begin
        if (board.tail_refusals[c] == refusals_before[c])
          error($sformatf("channel %0d: no own segment cut at its TAIL while a TAIL wait was owed (gap %0d)", c, gap));
      end
    end
    for (int c = 0; c < 4; c++) set_return_delay(c, 5, 7);

    // Cuts at flits 1 to 7, and at the TAIL only where a wait was owed
    cut_places = $countones(board.own_cut_places[SEGMENT_FLITS - 3:0]);
    tail_cuts = 0;
    refusals = 0;
    for (int c = 0; c < 4; c++) begin
      tail_cuts += board.tail_cuts[c];
      refusals += board.tail_refusals[c];
    end
    $display("own segments cut at %0d of flits 1 to 7, and %0d times at the TAIL", cut_places, tail_cuts);
    if (cut_places < 3) error($sformatf("preemption reached only %0d of flits 1 to 7", cut_places));
    if (tail_cuts != refusals)
      error($sformatf("%0d own segments cut at their TAIL, %0d of them with a TAIL wait owed", tail_cuts, refusals));

    // Latency of the HEADs at an own TAIL
    $display("longest latency of a HEAD that waited for an own TAIL %.2f cycles, of one that cut it with a wait owed %.2f",
             board.tail_wait_latency, board.tail_refusal_latency);
    if (board.tail_wait_latency > LATENCY_LIMIT || board.tail_refusal_latency > LATENCY_LIMIT)
      error("a HEAD at an own TAIL left past the latency limit");
  endtask

  // Back-to-back maximum segments at the worst rx_clk phases, then under backpressure
  task automatic test_maxseg();
    real phases [4];
    real lowest;
    phases = '{0.010 * period_ns, 0.020 * period_ns, 0.980 * period_ns, 0.990 * period_ns};
    power_up(phases);

    for (int c = 0; c < 4; c++) begin
      set_profile(c, 0, 0, 0, 0);
      profile[c].padded = 0;
    end
    traffic_all(1);
    cycles(400);
    measure_rates(2000, lowest);
    traffic_all(0);
    wait_drained(5000);

    for (int c = 0; c < 4; c++) set_profile(c, 0, 100, 100, 0);
    traffic_all(1);
    cycles(400);
    measure_rates(2000, lowest);
    traffic_all(0);
    wait_drained(5000);
    backpressure();
  endtask

  // A slow credit loop downstream holds forwarded HEADs back at line rate.
  // Their segments and the flits queued behind them leave past the limit, and
  // the latency figure must still count the flits that found credit.
  task automatic backpressure();
    longint counted;
    longint waited;
    longint behind;
    counted = board.latency_counted;
    waited = board.latency_waited;
    behind = board.latency_behind;
    for (int c = 0; c < 4; c++) begin
      set_profile(c, 25, 30, 40, 10);
      set_return_delay(c, 12 + 4 * c, 30);
    end
    traffic_all(1);
    cycles(2000);
    traffic_all(0);
    wait_drained(10000);
    for (int c = 0; c < 4; c++) set_return_delay(c, 5, 7);
    cycles(LAG_CYCLES + 20);
    board.drain_logs($realtime);

    $display("backpressure: %0d flits counted, %0d held for credit, %0d queued behind them, slowest flit %.2f cycles",
             board.latency_counted - counted, board.latency_waited - waited, board.latency_behind - behind,
             board.latency_worst);
    if (board.latency_waited == waited) error("backpressure: no forwarded HEAD waited for credit");
    if (board.latency_behind == behind) error("backpressure: no flit queued behind a held one");
    if (board.latency_counted == counted) error("backpressure: no forwarded flit found credit");
    if (board.latency_worst <= LATENCY_LIMIT) error("backpressure: no flit was held past the latency limit");
  endtask

  // rx_rst_n of each channel alone, while it forwards and while it injects
  task automatic test_rxreset();
    coded_block_t blocks [$];
    segment_t seg;
    longint tails_before;
    longint sent;
    power_up_random();
    reg_write(REG_TILE, 32'd4);
    settle();
    new_chunk(32, 0);
    for (int c = 0; c < 4; c++) set_profile(c, 20, 30, 50, 5);
    traffic_all(1);
    start_gather();

    // A segment sent slowly is open at the reset, so its rest can only be an ABORT
    for (int c = 0; c < 4; c++) begin
      cycles(300);
      traffic_on[c] = 0;
      while (up_pending[c] > 0) cycles(1);
      fitting_blocks(FORMAT_SPARSE, 40, 17, blocks);
      build_segment(random_origin(), FORMAT_SPARSE, 5'd7, random_first(c, 64, 440, 64), blocks, seg);
      for (int f = 0; f < SEGMENT_FLITS; f++) begin
        push_flit(c, seg[f]);
        repeat (6) push_flit(c, {CTL_IDLE, 64'd0});
      end
      while (!(down_open[c] && down_header[c] == forward_header(seg[0][31:0]) && down_index[c] >= 2)) cycles(1);
      rx_reset(c, 40);
      traffic_on[c] = 1;
    end
    cycles(400);
    for (int c = 0; c < 4; c++) begin
      wait_forwarding(c);
      cycles(c);
      rx_reset(c, 32);
    end
    cycles(500);

    // A forwarded HEAD waits for downstream credit when its segment is flushed
    traffic_all(0);
    wait_drained(5000);
    for (int c = 0; c < 4; c++) begin
      hold_returns(c, 1);
      for (int n = 0; n < 4; n++) begin
        blocks.delete();
        blocks.push_back(random_coded(FORMAT_FP8, 0, 1));
        blocks.push_back(random_coded(FORMAT_FP8, 0, 1));
        push_segment(c, FORMAT_FP8, 5'd5, random_first(c, 64, 511, 4), blocks, 0);
      end
      cycles(150);
      rx_reset(c, 32);
      hold_returns(c, 0);
      cycles(200);
    end

    // Own segments go out while rx_rst_n is held low, for many times as long
    // as a gather of two segments a channel takes
    wait_gathers(5000);
    for (int c = 0; c < 4; c++) begin
      new_chunk(16, 0);
      tails_before = down_own_tails[c];
      fork
        rx_reset(c, 600);
        begin
          cycles(40);
          start_gather();
          while (down_own_tails[c] - tails_before < board.store_segments[c].size() && !rx_rst_n[c]) cycles(1);
          sent = down_own_tails[c] - tails_before;
          if (sent < board.store_segments[c].size())
            error($sformatf("channel %0d: %0d of %0d own segments sent while rx_rst_n was low", c, sent,
                            board.store_segments[c].size()));
        end
      join
      wait_gathers(3000);
    end
  endtask

  // core_rst_n alone, then the link partners reset alone
  task automatic test_corereset();
    longint up_before [4];
    longint down_before [4];
    longint writes_before;
    block_t chunk [$];
    real lowest;
    int beats;
    logic [31:0] value;
    coded_block_t blocks [$];
    segment_t seg;
    int waited;
    longint grants_before;
    power_up_random();

    // Core reset with every write pointer 28 flits past its first slot, and a
    // forwarded HEAD as the last item through each transmit queue
    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n < 3; n++) begin
        fitting_blocks(FORMAT_SPARSE, 30, 17, blocks);
        push_segment(c, FORMAT_SPARSE, 5'(n), random_first(c, 64, 440, 64), blocks, 0);
      end
    end
    wait_drained(3000);
    for (int c = 0; c < 4; c++) begin
      fitting_blocks(FORMAT_SPARSE, 30, 17, blocks);
      build_segment(random_origin(), FORMAT_SPARSE, 5'd3, random_first(c, 64, 440, 64), blocks, seg);
      push_flit(c, seg[0]);
      repeat (80) push_flit(c, {CTL_IDLE, 64'd0});
      for (int f = 1; f < SEGMENT_FLITS; f++) push_flit(c, seg[f]);
    end
    for (int c = 0; c < 4; c++) wait_forwarding(c);
    core_reset(64);
    cycles(100);

    // Downstream tile resets at the HEAD of the only own segment. A chunk of
    // one block at BASE c gives channel c alone a segment.
    for (int c = 0; c < 4; c++) begin
      reg_write(REG_BASE, 32'(c));
      settle();
      new_chunk(1, 0);
      board.open_window(c, 0);
      grants_before = down_grants[c];
      `ON_CHANNEL(c, u_downstream.reset_at_own_head(12))
      start_gather();
      waited = 0;
      while (down_grants[c] <= grants_before && waited < 2000) begin
        cycles(1);
        waited++;
      end
      if (down_grants[c] <= grants_before) error($sformatf("channel %0d: no reset at the own HEAD", c));
      board.close_windows(c, $realtime + 2.0 * period_ns);
      wait_gathers(3000);
    end
    reg_write(REG_BASE, 32'd0);
    settle();

    reg_write(REG_TILE, 32'd5);
    settle();
    new_chunk(32, 0);
    for (int c = 0; c < 4; c++) set_profile(c, 20, 0, 0, 0);
    traffic_all(1);
    start_gather();
    cycles(150);

    // A local write and read wait through the reset and go in its first cycles
    core_reset_begin(up_before, down_before);
    cycles(40);
    for (int k = 0; k < 4; k++) chunk.push_back(random_chunk_block());
    writes_before = u_host.writes_accepted;
    beats = queue_chunk(chunk, 0);
    u_host.push_read(10'd40);
    cycles(24);
    core_reset_end(up_before, down_before);
    wait_writes(writes_before + beats, 500);
    if (u_host.write_times.size() > 0 && u_host.write_times[u_host.write_times.size() - beats] > release_ns + 6.0 * period_ns)
      error($sformatf("first local write after the core reset taken %.1f cycles late",
                      (u_host.write_times[u_host.write_times.size() - beats] - release_ns) / period_ns));
    while (u_host.responses.size() == 0 && $realtime < release_ns + 200.0 * period_ns) cycles(1);
    if (u_host.responses.size() == 0) error("read after the core reset not answered");
    else if (!board.row_matches(20, 0, u_host.responses[0].data[127:0], xbar_reg)
             || !board.row_matches(20, 1, u_host.responses[0].data[255:128], xbar_reg))
      error("read after the core reset returned wrong data");
    u_host.responses.delete();

    // Registers are back at their reset values
    settle();
    reg_check(REG_TILE, 32'd0, 32'h1F, "TILE after core reset");
    reg_check(REG_HOPS, 32'd30, 32'h1F, "HOPS after core reset");
    reg_check(REG_FORMAT, 32'd0, 32'h1, "FORMAT after core reset");
    reg_check(REG_BASE, 32'd0, 32'h1FF, "BASE after core reset");
    reg_check(REG_XBAR, 32'hE4, 32'hFF, "XBAR after core reset");
    reg_check(REG_CFG_ERR, 32'd0, 32'h3, "CFG_ERR after core reset");
    reg_read(REG_SEGMENTS, value);
    for (int c = 0; c < 4; c++) begin
      if (value[5 * c +: 5] != 5'(board.store_segments[c].size()))
        error($sformatf("SEGMENTS of channel %0d is %0d after the new chunk, expected %0d", c, value[5 * c +: 5],
                        board.store_segments[c].size()));
    end
    start_gather();
    wait_gathers(5000);
    new_chunk(32, 0);
    start_gather();

    // Downstream tile resets alone, while the DUT forwards and injects
    for (int i = 0; i < 8; i++) begin
      wait_segment_open(i % 4);
      cycles(i % 3);
      downstream_reset(i % 4, 12);
      cycles(100);
    end
    wait_gathers(20000);
    start_gather();

    // Upstream tile resets alone, while the DUT forwards its segment
    for (int i = 0; i < 8; i++) begin
      wait_forwarding(i % 4);
      upstream_reset(i % 4, 24);
      cycles(100);
    end

    // No credit was lost: line rate and injection still work
    wait_gathers(20000);
    cycles(300);
    measure_rates(1200, lowest);
    start_gather();
  endtask

  // cfg_rst_n and core_rst_n in each cycle of a register write transfer
  task automatic test_cfgreset();
    longint tails_before [4];
    longint sent;
    logic [31:0] value;
    logic [4:0] old_hops;
    logic [4:0] new_hops;
    int lost_count;
    longint edge_number;
    power_up_random();
    reg_write(REG_TILE, 32'd6);
    settle();
    new_chunk(16, 0);

    // A start command is applied at most once
    for (int k = 0; k < 12; k++) begin
      tails_before = down_own_tails;
      board.expect_gather();
      fork
        begin
          u_ring.drive(1'b1, u_ring.command(OP_WRITE, 5'd0, REG_COMMAND));
          u_ring.drive(1'b1, 32'd1);
          u_ring.drive(1'b0, '0);
        end
        begin
          if (k > 0) cfg_cycles(k);
          cfg_reset(4);
        end
      join
      cfg_cycles(9);
      reg_check(REG_TILE, 32'd6, 32'h1F, $sformatf("TILE 8 cycles after cfg_rst_n (k=%0d)", k));
      reg_check(REG_CFG_ERR, 32'd0, 32'h3, "CFG_ERR after cfg_rst_n");
      cfg_cycles(30);
      cycles(LAG_CYCLES + 50);
      for (int c = 0; c < 4; c++) begin
        sent = down_own_tails[c] - tails_before[c];
        if (sent != 0 && sent != board.store_segments[c].size())
          error($sformatf("start with cfg_rst_n at cycle %0d: %0d own segments on channel %0d", k, sent, c));
        if (sent == 0) board.abandon_gather(c);
      end
      $display("start with cfg_rst_n at cycle %0d: %0d own segments on channel 0", k,
               down_own_tails[0] - tails_before[0]);
    end

    // Read at the first edge that the node takes beats, the third after
    // cfg_rst_n rises. The second pass puts a read command at the second edge
    // as well, which the node must not take.
    for (int early = 0; early < 2; early++) begin
      cfg_reset(4);
      if (early) u_ring.drive(1'b1, u_ring.command(OP_READ, 5'd0, REG_TILE));
      else u_ring.idle(1);
      u_ring.read(REG_ID, value);
      edge_number = u_ring.command_cycle - u_ring.release_cycle + 1;
      $display("ID read from cfg_clk edge %0d after cfg_rst_n rose, beat at edge 2 %0d: %h", edge_number, early,
               value);
      if (edge_number != 3)
        error($sformatf("read command beat taken at cfg_clk edge %0d after cfg_rst_n rose", edge_number));
      if (value !== ID_VALUE) error($sformatf("ID read at the first edge after cfg_rst_n returned %h", value));
      cfg_cycles(20);
    end

    // A register write is applied once or not at all
    for (int k = 0; k < 12; k++) begin
      old_hops = hops_reg;
      new_hops = old_hops ^ 5'(k + 1);
      write_meets_reset(k, 0, new_hops);
      cfg_cycles(9);
      reg_read(REG_HOPS, value);
      if (value[4:0] != old_hops && value[4:0] != new_hops)
        error($sformatf("HOPS is %0d after a write of %0d over %0d met cfg_rst_n", value[4:0], new_hops, old_hops));
      hops_reg = value[4:0];
    end

    // A write lost to a core reset sets CFG_ERR[1]
    lost_count = 0;
    for (int k = 0; k < 14; k++) begin
      reg_write(REG_COMMAND, 32'd2);
      settle();
      write_meets_reset(k, 1, 5'(k + 1));
      settle();
      reg_check(REG_HOPS, 32'd30, 32'h1F, "HOPS after a core reset");
      reg_read(REG_CFG_ERR, value);
      $display("write met core_rst_n at cfg cycle %0d: CFG_ERR %b", k, value[1:0]);
      if (value[1]) lost_count++;
      if (value[1] && k >= 12) error($sformatf("CFG_ERR[1] set by a core reset %0d cycles after the write", k));
      if (value[0]) error("CFG_ERR[0] set without an overrun");
    end
    if (lost_count == 0) error("no write in flight at a core reset set CFG_ERR[1]");
  endtask

  // Resets at their minimum lengths, alone, together and within transfers
  task automatic test_minreset();
    logic [31:0] value;
    logic [4:0] old_hops;
    logic [4:0] new_hops;
    power_up_random();
    reg_write(REG_TILE, 32'd2);
    settle();
    new_chunk(16, 0);
    for (int c = 0; c < 4; c++) set_profile(c, 20, 30, 40, 5);
    traffic_all(1);
    start_gather();
    cycles(300);

    core_reset(64);
    cycles(300);

    for (int c = 0; c < 4; c++) begin
      wait_forwarding(c);
      cycles(c);
      rx_reset(c, 32);
      cycles(200);
    end

    for (int k = 0; k < 9; k++) begin
      old_hops = hops_reg;
      new_hops = old_hops ^ 5'(k + 3);
      write_meets_reset(k, 0, new_hops);
      cfg_cycles(9);
      reg_read(REG_HOPS, value);
      if (value[4:0] != old_hops && value[4:0] != new_hops)
        error($sformatf("HOPS is %0d after a write of %0d over %0d met cfg_rst_n", value[4:0], new_hops, old_hops));
      hops_reg = value[4:0];
    end

    for (int k = 0; k < 9; k++) begin
      write_meets_reset(k, 1, 5'(k + 1));
      settle();
      reg_check(REG_HOPS, 32'd30, 32'h1F, "HOPS after a core reset");
    end

    cycles(200);
    all_resets_minimum();
    cycles(300);

    reg_write(REG_TILE, 32'd3);
    settle();
    new_chunk(16, 0);
    start_gather();
    cycles(1000);
  endtask

  // Every register over the ring
  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] reply;
    logic [31:0] lone_beats [$];
    logic [31:0] lone_expected [$];
    logic [31:0] lone_passed [$];
    longint writes_before;
    block_t chunk [$];
    coded_block_t blocks [$];
    segment_t seg;
    int beats;
    power_up_random();

    // Reset values, unknown addresses and ignored address bits
    reg_check(REG_ID, ID_VALUE, '1, "ID");
    reg_check(REG_COMMAND, 32'd0, '1, "COMMAND");
    reg_check(REG_TILE, 32'd0, '1, "TILE");
    reg_check(REG_HOPS, 32'd30, '1, "HOPS");
    reg_check(REG_FORMAT, 32'd0, '1, "FORMAT");
    reg_check(REG_BASE, 32'd0, '1, "BASE");
    reg_check(REG_XBAR, 32'hE4, '1, "XBAR");
    reg_check(REG_STATUS, 32'd0, '1, "STATUS");
    reg_check(REG_SEGMENTS, 32'd0, '1, "SEGMENTS");
    reg_check(REG_ERRORS, 32'd0, '1, "ERRORS");
    reg_check(REG_CFG_ERR, 32'd0, '1, "CFG_ERR");
    reg_check(8'h1C, 32'd0, '1, "unknown 0x1C");
    reg_check(8'h30, 32'd0, '1, "unknown 0x30");
    reg_check(8'h7C, 32'd0, '1, "unknown 0x7C");
    reg_check(8'hFC, 32'd0, '1, "unknown 0xFC");
    reg_check(8'h03, ID_VALUE, '1, "ID at 0x03");
    reg_check(8'h0E, 32'd30, '1, "HOPS at 0x0E");

    // Read and write
    reg_write(REG_TILE, 32'hFFFF_FFFF);
    reg_write(REG_HOPS, 32'h0000_000A);
    reg_write(REG_FORMAT, 32'h0000_0003);
    reg_write(REG_BASE, 32'hFFFF_FFFF);
    reg_write(REG_XBAR, 32'h0000_011B);
    settle();
    reg_check(REG_TILE, 32'h1F, 32'h1F, "TILE written");
    reg_check(REG_HOPS, 32'h0A, 32'h1F, "HOPS written");
    reg_check(REG_FORMAT, 32'h1, 32'h1, "FORMAT written");
    reg_check(REG_BASE, 32'h1FF, 32'h1FF, "BASE written");
    reg_check(REG_XBAR, 32'h1B, 32'hFF, "XBAR written");
    reg_write(8'h0B, 32'h15);
    reg_write(REG_BASE, 32'h0AA);
    reg_write(REG_XBAR, 32'h4E);
    settle();
    reg_check(REG_TILE, 32'h15, 32'h1F, "TILE written at 0x0B");
    reg_check(REG_BASE, 32'h0AA, 32'h1FF, "BASE rewritten");
    reg_check(REG_XBAR, 32'h4E, 32'hFF, "XBAR rewritten");

    // Writes to read-only and unknown addresses change nothing
    u_ring.write(REG_ID, 32'h1234_5678);
    u_ring.write(REG_STATUS, 32'hFFFF_FFFF);
    u_ring.write(REG_SEGMENTS, 32'hFFFF_FFFF);
    u_ring.write(REG_ERRORS, 32'hFFFF_FFFF);
    u_ring.write(REG_CFG_ERR, 32'hFFFF_FFFF);
    u_ring.write(8'h1C, 32'hFFFF_FFFF);
    u_ring.write(8'h40, 32'hFFFF_FFFF);
    settle();
    reg_check(REG_ID, ID_VALUE, '1, "ID after a write");
    reg_check(REG_STATUS, 32'd0, '1, "STATUS after a write");
    reg_check(REG_SEGMENTS, 32'd0, '1, "SEGMENTS after a write");
    reg_check(REG_ERRORS, 32'd0, '1, "ERRORS after a write");
    reg_check(REG_CFG_ERR, 32'd0, '1, "CFG_ERR after a write");
    reg_check(REG_TILE, 32'h15, 32'h1F, "TILE after unknown writes");
    reg_check(REG_HOPS, 32'h0A, 32'h1F, "HOPS after unknown writes");
    reg_check(REG_COMMAND, 32'd0, '1, "COMMAND reads zero");

    // Packets for other nodes, done packets and other ops pass unexecuted
    u_ring.packet(u_ring.command(OP_WRITE, 5'd1, REG_TILE), 32'h03, reply);
    u_ring.last_write_cycle = u_ring.cycle;
    cfg_cycles(10);
    u_ring.packet(u_ring.command(OP_WRITE, 5'd17, REG_TILE), 32'h04, reply);
    u_ring.last_write_cycle = u_ring.cycle;
    cfg_cycles(10);
    u_ring.packet(u_ring.command(OP_READ, 5'd2, REG_ID), 32'h5555_AAAA, reply);
    if (reply !== 32'h5555_AAAA) error($sformatf("read for another node returned %h", reply));
    u_ring.packet(u_ring.command(OP_WRITE, 5'd0, REG_TILE) | (32'd1 << 29), 32'h05, reply);
    u_ring.last_write_cycle = u_ring.cycle;
    cfg_cycles(10);
    u_ring.packet(u_ring.command(OP_READ, 5'd0, REG_ID) | (32'd1 << 29), 32'h6666_0000, reply);
    if (reply !== 32'h6666_0000) error($sformatf("done read returned %h", reply));
    u_ring.packet(u_ring.command(2'b00, 5'd0, REG_TILE), 32'h06, reply);
    cfg_cycles(10);
    u_ring.packet(u_ring.command(2'b11, 5'd0, REG_TILE), 32'h07, reply);
    cfg_cycles(10);
    u_ring.drive(1'b1, u_ring.command(OP_WRITE, 5'd0, REG_TILE));
    u_ring.drive(1'b0, 32'h08);
    cfg_cycles(12);
    u_ring.drive(1'b1, u_ring.command(OP_WRITE, 5'd0, REG_TILE));
    u_ring.drive(1'b1, 32'h09);
    u_ring.drive(1'b1, u_ring.command(OP_READ, 5'd0, REG_HOPS));
    u_ring.drive(1'b0, 32'h0);
    u_ring.last_write_cycle = u_ring.cycle;
    settle();
    reg_check(REG_TILE, 32'h09, 32'h1F, "TILE after foreign, done, lone and odd-op packets");
    reg_check(REG_HOPS, 32'h0A, 32'h1F, "HOPS after foreign, done, lone and odd-op packets");
    reg_check(REG_CFG_ERR, 32'd0, '1, "CFG_ERR after spaced writes");

    // Lone read and write command beats, for this node and for another. The
    // idle cycles carry a TILE value other than 0x09, so a node that took the
    // idle beat as a write would always show it.
    lone_beats = {32'h4000_0008, 32'h8000_0008, 32'h4300_5A0B, 32'h8300_A50B};
    lone_expected = {32'h4000_0008, 32'h8000_0008, 32'h4200_5A0B, 32'h8200_A50B};
    u_ring.lone_commands(lone_beats, 32'h16, lone_passed);
    if (lone_passed.size() != lone_beats.size())
      error($sformatf("%0d lone command beats came out as %0d beats", lone_beats.size(), lone_passed.size()));
    foreach (lone_passed[i]) begin
      if (i < lone_expected.size() && lone_passed[i] !== lone_expected[i])
        error($sformatf("lone command beat %h came out as %h, expected %h", lone_beats[i], lone_passed[i],
                        lone_expected[i]));
    end
    settle();
    reg_check(REG_TILE, 32'h09, 32'h1F, "TILE after lone command beats");
    reg_check(REG_CFG_ERR, 32'd0, '1, "CFG_ERR after lone command beats");

    // A write 8 cycles after the last data beat is taken, one closer is dropped
    u_ring.drive(1'b1, u_ring.command(OP_WRITE, 5'd0, REG_TILE));
    u_ring.drive(1'b1, 32'h0C);
    repeat (7) u_ring.drive(1'b0, '0);
    u_ring.drive(1'b1, u_ring.command(OP_WRITE, 5'd0, REG_TILE));
    u_ring.drive(1'b1, 32'h0D);
    u_ring.drive(1'b0, '0);
    settle();
    reg_check(REG_TILE, 32'h0D, 32'h1F, "TILE written 8 cycles after a write");
    reg_check(REG_CFG_ERR, 32'd0, '1, "CFG_ERR after a write 8 cycles apart");
    u_ring.drive(1'b1, u_ring.command(OP_WRITE, 5'd0, REG_TILE));
    u_ring.drive(1'b1, 32'h0E);
    u_ring.drive(1'b0, '0);
    repeat (3) u_ring.drive(1'b0, '0);
    u_ring.drive(1'b1, u_ring.command(OP_WRITE, 5'd0, REG_TILE));
    u_ring.drive(1'b1, 32'h0F);
    u_ring.drive(1'b0, '0);
    u_ring.last_write_cycle = u_ring.cycle;
    settle();
    reg_check(REG_TILE, 32'h0E, 32'h1F, "TILE after an overrun");
    reg_check(REG_CFG_ERR, 32'h1, '1, "CFG_ERR after an overrun");

    // COMMAND bit 1 clears ERRORS and CFG_ERR
    reg_write(REG_TILE, 32'd2);
    reg_write(REG_HOPS, 32'd30);
    reg_write(REG_FORMAT, 32'd0);
    reg_write(REG_BASE, 32'd0);
    reg_write(REG_XBAR, 32'hE4);
    settle();
    push_flit(2, {CTL_BODY, 64'h0123_4567_89AB_CDEF});

    // A CUT left as the last flit of a channel is taken once
    blocks.push_back(random_coded(FORMAT_FP8, 0, 0));
    blocks.push_back(random_coded(FORMAT_FP8, 0, 0));
    build_segment(random_origin(), FORMAT_FP8, 5'd0, random_first(0, 64, 511, 4), blocks, seg);
    for (int f = 0; f < 3; f++) push_flit(0, seg[f]);
    push_flit(0, {CTL_CUT, 64'd0});
    new_chunk(3, 1);
    cycles(LAG_CYCLES + 50);
    reg_check(REG_ERRORS, 32'h0004_0108, '1, "ERRORS after a stray BODY, a CUT and an odd chunk");
    reg_write(REG_COMMAND, 32'd2);
    settle();
    reg_check(REG_ERRORS, 32'd0, '1, "ERRORS after clear");
    reg_check(REG_CFG_ERR, 32'd0, '1, "CFG_ERR after clear");
    board.channel_errors_expected[0] = '0;
    board.channel_errors_expected[2] = '0;
    board.top_errors_expected = '0;

    // Chunk load in progress, start pending, busy and done
    for (int k = 0; k < 16; k++) chunk.push_back(random_chunk_block());
    u_host.write_pause = 1;
    writes_before = u_host.writes_accepted;
    beats = queue_chunk(chunk, 0);
    u_host.write_pause = 0;
    wait_writes(writes_before + 1, 100);
    u_host.write_pause = 1;
    cycles(20);
    reg_check(REG_STATUS, 32'h100, '1, "STATUS during a chunk load");
    hold_returns(0, 1);
    start_gather();
    settle();
    reg_check(REG_STATUS, 32'h300, '1, "STATUS with a start pending");
    u_host.write_pause = 0;
    wait_writes(writes_before + beats, 2000);
    cycles(300);
    reg_check(REG_STATUS, 32'h0E1, '1, "STATUS with channel 0 waiting for credit");
    reg_check(REG_SEGMENTS, 32'h0001_0842, '1, "SEGMENTS of a 16-block chunk");
    reg_write(REG_COMMAND, 32'd1);
    settle();
    hold_returns(0, 0);
    wait_gathers(3000);
    settle();
    reg_check(REG_STATUS, 32'h0F0, '1, "STATUS after the gather");
  endtask

  // Reads the words of a block and wants exactly the rows given
  task automatic expect_block_rows(input int block, input logic [127:0] rows[4], input string what);
    u_host.responses.delete();
    u_host.push_read(10'(2 * block));
    u_host.push_read(10'(2 * block + 1));
    while (u_host.responses.size() < 2) cycles(1);
    for (int q = 0; q < 4; q++) begin
      if (u_host.responses[q / 2].data[128 * (q % 2) +: 128] !== rows[q])
        error($sformatf("%s: block %0d row %0d reads %h, expected %h", what, block, q,
                        u_host.responses[q / 2].data[128 * (q % 2) +: 128], rows[q]));
    end
    u_host.responses.delete();
  endtask

  function automatic void block_rows(input coded_block_t block, input logic format, output logic [127:0] rows[4]); /*verilator no_inline_task*/
    block_t b;
    b = decode(block.bytes, format);
    for (int q = 0; q < 4; q++) rows[q] = row_of(b, q);
  endfunction

  // Bank conflicts, the local port against landing, remapping and the window edge
  task automatic test_banks();
    real phases [4];
    coded_block_t low_blocks [$];
    coded_block_t high_blocks [$];
    logic [127:0] rows [4];
    logic [127:0] kept [8][4];
    block_t chunk [$];
    block_t second [$];
    longint writes_before;
    longint stalls_before;
    int beats;
    int word;
    logic [255:0] old_word;
    logic [255:0] new_word;
    logic [31:0] value;

    phases[0] = rx_phase_choice();
    phases[1] = phases[0];
    phases[2] = rx_phase_choice();
    phases[3] = rx_phase_choice();
    power_up(phases);
    reg_write(REG_TILE, 32'd3);
    settle();
    new_chunk(64, 0);

    // Two channels on one pair through XBAR: the lower channel's rows are written
    reg_write(REG_XBAR, 32'hE0);
    settle();
    board.open_window(1, 1);
    for (int i = 0; i < 4; i++) begin
      low_blocks.delete();
      high_blocks.delete();
      low_blocks.push_back(random_coded(FORMAT_FP8, 0, 0));
      low_blocks.push_back(random_coded(FORMAT_FP8, 0, 0));
      high_blocks.push_back(random_coded(FORMAT_FP8, 0, 0));
      high_blocks.push_back(random_coded(FORMAT_FP8, 0, 0));
      push_segment(0, FORMAT_FP8, 5'd0, 256 + 8 * i, low_blocks, 0);
      push_segment(1, FORMAT_FP8, 5'd0, 257 + 8 * i, high_blocks, 0);
      block_rows(low_blocks[0], FORMAT_FP8, kept[2 * i]);
      block_rows(low_blocks[1], FORMAT_FP8, kept[2 * i + 1]);
      cycles(30);
    end
    wait_drained(2000);
    cycles(LAG_CYCLES + 20);
    board.close_windows(1, $realtime);
    board.top_errors_expected[0] = 1'b1;
    for (int i = 0; i < 4; i++) begin
      expect_block_rows(256 + 8 * i, kept[2 * i], "pair shared through XBAR");
      expect_block_rows(260 + 8 * i, kept[2 * i + 1], "pair shared through XBAR");
    end
    reg_write(REG_XBAR, 32'hE4);
    settle();

    // Same index mod 4 on two channels: channel 1's rows are dropped
    for (int i = 0; i < 4; i++) begin
      high_blocks.delete();
      high_blocks.push_back(random_coded(FORMAT_FP8, 0, 0));
      high_blocks.push_back(random_coded(FORMAT_FP8, 0, 0));
      push_segment(1, FORMAT_FP8, 5'd0, 321 + 8 * i, high_blocks, 0);
    end
    wait_drained(2000);
    cycles(LAG_CYCLES + 20);
    for (int i = 0; i < 4; i++) begin
      for (int q = 0; q < 4; q++) kept[2 * i][q] = board.row_expected(321 + 8 * i, q, 8'hE4);
      for (int q = 0; q < 4; q++) kept[2 * i + 1][q] = board.row_expected(325 + 8 * i, q, 8'hE4);
    end
    board.open_window(1, 1);
    for (int i = 0; i < 4; i++) begin
      low_blocks.delete();
      high_blocks.delete();
      low_blocks.push_back(random_coded(FORMAT_FP8, 0, 0));
      low_blocks.push_back(random_coded(FORMAT_FP8, 0, 0));
      high_blocks.push_back(random_coded(FORMAT_FP8, 0, 0));
      high_blocks.push_back(random_coded(FORMAT_FP8, 0, 0));
      push_segment(0, FORMAT_FP8, 5'd0, 353 + 8 * i, low_blocks, 0);
      push_segment(1, FORMAT_FP8, 5'd0, 321 + 8 * i, high_blocks, 0);
      cycles(30);
    end
    wait_drained(2000);
    cycles(LAG_CYCLES + 20);
    board.close_windows(1, $realtime);
    for (int i = 0; i < 4; i++) begin
      expect_block_rows(321 + 8 * i, kept[2 * i], "channel 1 rows under channel 0's");
      expect_block_rows(325 + 8 * i, kept[2 * i + 1], "channel 1 rows under channel 0's");
    end

    // Local writes and reads wait for landing rows on their pairs
    for (int c = 0; c < 4; c++) begin
      set_profile(c, 30, 0, 0, 0);
      profile[c].low = 384;
    end
    traffic_all(1);
    cycles(100);
    reg_write(REG_BASE, 32'd64);
    settle();
    stalls_before = u_host.write_stalls;
    for (int k = 0; k < 32; k++) chunk.push_back(random_chunk_block());
    load_chunk(chunk, 0);
    if (u_host.write_stalls == stalls_before) error("local writes never waited for landing rows");
    u_host.responses.delete();
    for (int w = 0; w < 128; w++) u_host.push_read(10'(w));
    while (u_host.responses.size() < 128) cycles(1);
    foreach (u_host.responses[i]) begin
      for (int h = 0; h < 2; h++) begin
        if (!board.row_matches(i / 2, word_row(i, h), u_host.responses[i].data[128 * h +: 128], xbar_reg))
          error($sformatf("read of word %0d during landing returned %h, expected %h", i, u_host.responses[i].data[128 * h +: 128], board.row_expected(i / 2, word_row(i, h), xbar_reg)));
      end
    end
    u_host.responses.delete();
    traffic_all(0);
    wait_drained(3000);

    // Back-to-back reads of the chunk
    for (int w = 0; w < 64; w++) u_host.push_read(10'(128 + w));
    while (u_host.responses.size() < 64) cycles(1);
    foreach (u_host.responses[n]) begin
      if (u_host.responses[n].data !== beat_of(chunk[n / 2], n % 2))
        error($sformatf("back-to-back read of word %0d returned %h, expected %h", 128 + n, u_host.responses[n].data,
                        beat_of(chunk[n / 2], n % 2)));
    end
    local_read_rate = 64.0 / real'(u_host.responses[63].response_cycle - u_host.responses[0].response_cycle + 1);
    $display("local port: %.3f reads a cycle over 64 back-to-back reads", local_read_rate);
    if (local_read_rate < 0.98) error($sformatf("local port: sustained %.3f reads a cycle", local_read_rate));
    u_host.responses.delete();

    // A read and a write of one word in one cycle: the write goes first
    reg_write(REG_BASE, 32'd128);
    settle();
    for (int k = 0; k < 8; k++) second.push_back(random_chunk_block());
    writes_before = u_host.writes_accepted;
    u_host.responses.delete();
    for (int k = 0; k < 8; k++) begin
      for (int h = 0; h < 2; h++) begin
        u_host.push_write(beat_of(second[k], h), k == 7 && h == 1);
        u_host.push_read(10'(256 + 2 * k + h));
        cycles(1);
      end
    end
    wait_writes(writes_before + 16, 500);
    while (u_host.responses.size() < 16) cycles(1);
    for (int n = 0; n < 16; n++) begin
      new_word = beat_of(second[n / 2], n % 2);
      if (u_host.responses[n].request_cycle >= u_host.write_cycles[u_host.write_cycles.size() - 16 + n]
          && u_host.responses[n].data !== new_word)
        error($sformatf("read of word %0d in the cycle of its write returned %h", 256 + n, u_host.responses[n].data));
    end
    u_host.responses.delete();
    for (int k = 0; k < 8; k++) board.land_block(128 + k, second[k], 1, xbar_reg);
    begin
      coded_block_t channel_blocks [4][$];
      stored_segment_t segments [$];
      int dropped;
      for (int k = 0; k < 8; k++) channel_blocks[(128 + k) % 4].push_back(coded(second[k], format_reg, 128 + k));
      for (int c = 0; c < 4; c++) begin
        void'(pack(channel_blocks[c], tile_reg, format_reg, hops_reg, segments, dropped));
        board.store_segments[c] = segments;
      end
    end

    // XBAR remap: rows land and read through the new map
    reg_write(REG_XBAR, 32'h1B);
    settle();
    for (int c = 0; c < 4; c++) begin
      set_profile(c, 100, 20, 60, 0);
      profile[c].low = 384;
    end
    traffic_all(1);
    cycles(600);
    traffic_all(0);
    wait_drained(3000);
    check_window_now();
    reg_write(REG_XBAR, 32'hE4);
    settle();

    // Blocks past the window are not written, and forwarding goes on
    low_blocks.delete();
    low_blocks.push_back(random_coded(FORMAT_FP8, 0, 0));
    low_blocks.push_back(random_coded(FORMAT_FP8, 0, 0));
    push_segment(2, FORMAT_FP8, 5'd2, 510, low_blocks, 0);
    do fitting_blocks(FORMAT_SPARSE, 20, 3, high_blocks);
    while (high_blocks.size() < 3);
    push_segment(3, FORMAT_SPARSE, 5'd0, 507, high_blocks, 0);
    wait_drained(2000);

    // Local writes past the window
    reg_write(REG_BASE, 32'd510);
    settle();
    new_chunk(4, 0);
    settle();
    reg_check(REG_SEGMENTS, 32'h0000_8400, '1, "SEGMENTS of a chunk at the window edge");
  endtask

  // Last hop, cut and aborted segments, protocol errors
  task automatic test_lasthop();
    coded_block_t blocks [$];
    segment_t seg;
    segment_t next;
    block_t b;
    bit forwarded;
    int c;
    power_up_random();
    reg_write(REG_TILE, 32'd1);
    settle();

    // FP8 elements at the zero and infinity edges of the scale range
    for (c = 0; c < 4; c++) begin
      for (int k = 0; k < 16; k++) begin
        blocks.delete();
        blocks.push_back(threshold_block(8'((k < 8) ? 2 * k : 224 + 2 * k)));
        blocks.push_back(threshold_block(8'((k < 8) ? 2 * k + 1 : 225 + 2 * k)));
        push_segment(c, FORMAT_FP8, 5'(k % 2), c + 8 * k, blocks, 0);
      end
    end

    // Segments that trickle in, so that a block is taken before its rows arrive
    for (c = 0; c < 4; c++) begin
      for (int k = 0; k < 4; k++) begin
        if (k < 2) begin
          blocks.delete();
          blocks.push_back(random_coded(FORMAT_FP8, 0, 1));
          blocks.push_back(random_coded(FORMAT_FP8, 0, 1));
        end else begin
          fitting_blocks(FORMAT_SPARSE, 60, 17, blocks);
        end
        build_segment(random_origin(), (k < 2) ? FORMAT_FP8 : FORMAT_SPARSE, 5'(k % 2),
                      random_first(c, 128, 255, 4 * (blocks.size() - 1)), blocks, seg);
        for (int f = 0; f < SEGMENT_FLITS; f++) begin
          push_flit(c, seg[f]);
          repeat (6) push_flit(c, {CTL_IDLE, 64'd0});
        end
      end
    end
    wait_drained(5000);
    check_window_now();

    // Segments at their last hop are landed and not forwarded
    for (int i = 0; i < 4; i++) set_profile(i, 100, 40, 30, 10);
    traffic_all(1);
    cycles(800);
    traffic_all(0);
    wait_drained(5000);

    // Cut segments keep their complete blocks
    for (int k = 0; k < 16; k++) begin
      c = k % 4;
      forwarded = k % 2 == 1;
      blocks.delete();
      if (k < 8) begin
        blocks.push_back(random_coded(FORMAT_FP8, 0, 1));
        blocks.push_back(random_coded(FORMAT_FP8, 0, 1));
        build_segment(random_origin(), FORMAT_FP8, forwarded ? 5'd4 : 5'd0, random_first(c, 64, 511, 4), blocks, seg);
      end else begin
        fitting_blocks(FORMAT_SPARSE, 20, 5, blocks);
        build_segment(random_origin(), FORMAT_SPARSE, forwarded ? 5'd9 : 5'd0, random_first(c, 64, 511, 16), blocks, seg);
      end
      for (int f = 0; f <= k % 8; f++) push_flit(c, seg[f]);
      blocks.delete();
      blocks.push_back(random_coded(FORMAT_FP8, 0, 0));
      blocks.push_back(random_coded(FORMAT_FP8, 0, 0));
      push_segment(c, FORMAT_FP8, forwarded ? 5'd2 : 5'd0, random_first(c, 64, 511, 4), blocks, 0);
      cycles(40);
    end
    wait_drained(3000);
    check_window_now();

    // Forwarded segments cut by a HEAD at its last hop, or by a CUT
    for (int k = 0; k < 16; k++) begin
      c = k % 4;
      blocks.delete();
      blocks.push_back(random_coded(FORMAT_FP8, 0, 1));
      blocks.push_back(random_coded(FORMAT_FP8, 0, 1));
      build_segment(random_origin(), FORMAT_FP8, 5'd5, random_first(c, 64, 511, 4), blocks, seg);
      for (int f = 0; f <= k % 8; f++) push_flit(c, seg[f]);
      if (k >= 8) push_flit(c, {CTL_CUT, 64'd0});
      push_segment(c, FORMAT_FP8, 5'd0, random_first(c, 64, 511, 4), blocks, 0);
      cycles(40);
    end
    wait_drained(3000);
    check_window_now();

    // Own segments go out on a quiet link after the CUT that closed a forwarded segment
    for (c = 0; c < 4; c++) begin
      blocks.delete();
      blocks.push_back(random_coded(FORMAT_FP8, 0, 1));
      blocks.push_back(random_coded(FORMAT_FP8, 0, 1));
      build_segment(random_origin(), FORMAT_FP8, 5'd5, random_first(c, 64, 511, 4), blocks, seg);
      for (int f = 0; f <= 2 + c; f++) push_flit(c, seg[f]);
      push_segment(c, FORMAT_FP8, 5'd0, random_first(c, 64, 511, 4), blocks, 0);
    end
    wait_drained(3000);
    new_chunk(8, 0);
    start_gather();
    wait_gathers(1000);

    // Aborted segments
    for (int k = 0; k < 16; k++) begin
      c = (k + 1) % 4;
      forwarded = k % 2 == 0;
      blocks.delete();
      for (int n = 0; n < 2; n++) blocks.push_back(random_coded(k < 8 ? FORMAT_FP8 : FORMAT_SPARSE, 30, 0));
      build_segment(random_origin(), k < 8 ? FORMAT_FP8 : FORMAT_SPARSE, forwarded ? 5'd6 : 5'd0,
                    random_first(c, 64, 511, 4), blocks, seg);
      for (int f = 0; f <= k % 8; f++) push_flit(c, seg[f]);
      push_flit(c, {CTL_ABORT, 64'd0});
      cycles(40);
    end
    wait_drained(3000);
    check_window_now();

    // Protocol errors on channel 3, each followed by a good segment
    c = 3;
    blocks.delete();
    for (int n = 0; n < 2; n++) blocks.push_back(random_coded(FORMAT_FP8, 0, 0));
    push_flit(c, {CTL_BODY, 64'h1111_2222_3333_4444});
    push_segment(c, FORMAT_FP8, 5'd1, random_first(c, 64, 511, 4), blocks, 0);
    push_flit(c, {CTL_TAIL, 64'h5555});
    push_flit(c, {CTL_ABORT, 64'd0});
    push_flit(c, {CTL_CUT, 64'd0});
    push_flit(c, {8'h06, 64'h77});
    push_flit(c, {8'h7F, 64'h88});
    push_segment(c, FORMAT_FP8, 5'd0, random_first(c, 64, 511, 4), blocks, 0);
    build_segment(random_origin(), FORMAT_FP8, 5'd0, random_first(c, 64, 511, 4), blocks, seg);
    for (int f = 0; f < 3; f++) push_flit(c, seg[f]);
    push_flit(c, {CTL_TAIL, seg[3][63:0]});
    for (int f = 4; f < 9; f++) push_flit(c, seg[f]);
    blocks.delete();
    for (int n = 0; n < 2; n++) begin
      foreach (b[i]) b[i] = 16'h0000;
      b[n + 3] = normal_value(5);
      blocks.push_back(coded(b, FORMAT_SPARSE, 0));
    end
    build_segment(random_origin(), FORMAT_SPARSE, 5'd0, random_first(c, 64, 511, 4), blocks, seg);
    for (int f = 0; f < 8; f++) push_flit(c, seg[f]);
    push_flit(c, {CTL_BODY, seg[8][63:0]});
    push_segment(c, FORMAT_SPARSE, 5'd3, random_first(c, 64, 511, 4), blocks, 0);
    wait_drained(3000);

    // An unknown credit code is a transmit-side protocol error and changes no credit
    send_bad_credit(1, 8'h55);
    board.channel_errors_expected[1][0] = 1'b1;
    for (int i = 0; i < 4; i++) set_profile(i, 20, 30, 30, 10);
    traffic_all(1);
    cycles(800);

    // A slow credit loop downstream holds the forwarded segments back
    for (int i = 0; i < 4; i++) set_return_delay(i, 10 + 4 * i, 30);
    cycles(800);
    for (int i = 0; i < 4; i++) set_return_delay(i, 5, 7);
  endtask

  // Elements a cycle at the local port, from the first to the last accepted beat of the last chunk
  function automatic real load_rate(input int beats);
    longint first;
    longint last;
    first = u_host.write_cycles[u_host.write_cycles.size() - beats];
    last = u_host.write_cycles[u_host.write_cycles.size() - 1];
    return real'(16 * beats) / real'(last - first + 1);
  endfunction

  // Chunk loader: load rates, corner values in both formats, odd chunks and a full store
  task automatic test_load();
    block_t chunk [$];
    longint heads_before [4];
    longint writes_before;
    int beats;
    real last_tail;
    real start_ns;
    bit waiting;
    int waited;
    logic [31:0] value;
    power_up_random();
    reg_write(REG_TILE, 32'd2);
    reg_write(REG_HOPS, 32'd7);
    settle();

    // Long chunks at full rate: FP8, then sparse blocks of 32 nonzero values
    // (a random block value is never zero)
    for (int k = 0; k < 192; k++) chunk.push_back(random_chunk_block());
    load_chunk(chunk, 0);
    load_fp8_rate = load_rate(2 * chunk.size());
    start_gather();
    wait_gathers(10000);
    reg_write(REG_FORMAT, 32'd1);
    reg_write(REG_BASE, 32'd256);
    settle();
    chunk.delete();
    for (int k = 0; k < 96; k++) chunk.push_back(random_chunk_block());
    load_chunk(chunk, 0);
    load_sparse_rate = load_rate(2 * chunk.size());
    start_gather();
    wait_gathers(10000);
    $display("load: %.3f elements a cycle for FP8, %.3f for dense sparse blocks", load_fp8_rate, load_sparse_rate);
    check_window_now();

    for (int format = 0; format < 2; format++) begin
      reg_write(REG_FORMAT, 32'(format));
      reg_write(REG_BASE, 32'(32 * format));
      settle();
      chunk.delete();
      for (int k = 0; k < 24; k++) chunk.push_back(corner_block(k + 5 * format));
      load_chunk(chunk, 0);
      hold_returns(1, 1);
      start_gather();
      cycles(300);
      hold_returns(1, 0);
      wait_gathers(5000);
    end

    // NaN and infinity in element 0 of a half, with gaps between beats
    reg_write(REG_FORMAT, 32'd0);
    reg_write(REG_BASE, 32'd64);
    settle();
    chunk.delete();
    for (int k = 0; k < 54; k++) chunk.push_back(special_edge_block(k));
    u_host.write_gaps = 25;
    load_chunk(chunk, 0);
    u_host.write_gaps = 0;
    start_gather();
    wait_gathers(5000);

    // lp_wr_ready stays low until injection has ended on every channel
    for (int c = 0; c < 4; c++) hold_returns(c, 1);
    heads_before = down_own_heads;
    start_gather();
    start_ns = $realtime;
    do begin
      cycles(1);
      waiting = 0;
      for (int c = 0; c < 4; c++) if (down_own_heads[c] == heads_before[c]) waiting = 1;
    end while (waiting && $realtime < start_ns + 3000.0 * period_ns);
    if (waiting) error("gather with held credit did not start");
    reg_write(REG_FORMAT, 32'd0);
    reg_write(REG_BASE, 32'd100);
    settle();
    writes_before = u_host.writes_accepted;
    chunk.delete();
    for (int k = 0; k < 5; k++) chunk.push_back(corner_block(k + 7));
    beats = queue_chunk(chunk, 1);
    cycles(200);
    if (u_host.writes_accepted != writes_before) error("local write taken while a gather was injecting");
    for (int c = 0; c < 4; c++) hold_returns(c, 0);
    wait_writes(writes_before + beats, 3000);
    last_tail = 0.0;
    for (int c = 0; c < 4; c++) if (down_own_tail_ns[c] > last_tail) last_tail = down_own_tail_ns[c];
    if (u_host.write_times[u_host.write_times.size() - beats] < last_tail - 2.0 * period_ns)
      error($sformatf("local write taken at %.1f ns, before injection ended at %.1f ns",
                      u_host.write_times[u_host.write_times.size() - beats], last_tail));
    wait_gathers(3000);

    // The odd chunk left its last block out
    cycles(LAG_CYCLES);
    reg_read(REG_SEGMENTS, value);
    for (int c = 0; c < 4; c++) begin
      if (value[5 * c +: 5] != 5'(board.store_segments[c].size()))
        error($sformatf("SEGMENTS of channel %0d is %0d after an odd chunk, expected %0d", c, value[5 * c +: 5],
                        board.store_segments[c].size()));
    end
    start_gather();
    wait_gathers(3000);

    // A store that would need a 29th segment
    reg_write(REG_BASE, 32'd0);
    settle();
    new_chunk(232, 0);
    settle();
    reg_check(REG_SEGMENTS, {12'd0, {4{5'd28}}}, '1, "SEGMENTS of a full store");
    start_gather();
    wait_gathers(20000);
  endtask


  // Checks that need the whole run drained

  function automatic void after_run();
    case (test)
      "start", "maxseg": $display("FIGURE forward_latency_cycles %s", one_decimal(board.latency_max));
      "load": begin
        $display("FIGURE load_fp8_elements_per_cycle %.2f", $floor(load_fp8_rate * 100.0) / 100.0);
        $display("FIGURE load_sparse_elements_per_cycle %.2f", $floor(load_sparse_rate * 100.0) / 100.0);
      end
      "workload": begin
        $display("FIGURE forward_latency_cycles %s", one_decimal(board.latency_max));
        $display("FIGURE channel_flits_per_cycle %.3f", $floor(lowest_rate * 1000.0) / 1000.0);
        $display("FIGURE landed_elements_per_cycle %.2f", real'(board.window_blocks * 32) / 2400.0);
      end
      "banks": $display("FIGURE local_reads_per_cycle %.2f", $floor(local_read_rate * 100.0) / 100.0);
      "rxreset": begin
        for (int c = 0; c < 4; c++) begin
          if (board.abort_count[c] == 0) error($sformatf("channel %0d: no ABORT for the segment open at the rx reset", c));
        end
      end
      default: ;
    endcase
  endfunction

  // Each test runs in a process of its own, which Verilator builds separately
  bit started = 0;
  bit test_done = 0;

  initial begin
    wait (started);
    if (test == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "sparse") begin
      test_sparse();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "start") begin
      test_start();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "maxseg") begin
      test_maxseg();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "rxreset") begin
      test_rxreset();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "corereset") begin
      test_corereset();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "cfgreset") begin
      test_cfgreset();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "minreset") begin
      test_minreset();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "regs") begin
      test_regs();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "banks") begin
      test_banks();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "lasthop") begin
      test_lasthop();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "load") begin
      test_load();
      test_done = 1;
    end
  end

  // Main

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    board = new(period_ns);
    for (int c = 0; c < 4; c++) set_profile(c, 30, 0, 0, 0);
    $display("test %s seed %0d period %.3f ns", test, seed, period_ns);

    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
    join_none

    watchdog_ns = 150000.0 * period_ns;
    if (!(test inside {"workload", "sparse", "start", "maxseg", "rxreset", "corereset", "cfgreset", "minreset",
                       "regs", "banks", "lasthop", "load"})) begin
      error($sformatf("unknown test %s", test));
      end_run();
    end
    started = 1;
    wait (test_done);
    finish_run();
    after_run();
    end_run();
  end

`undef ON_CHANNEL

endmodule
