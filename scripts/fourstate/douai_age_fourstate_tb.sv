// Four-state reset check of douai_age
module douai_age_fourstate_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import age_pkg::*;

  // Reset minimums in cycles of each domain's clock
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RX_RESET_CYCLES = 32;
  localparam int CFG_RESET_CYCLES = 4;

  localparam int CORE_PERIOD = 1000;
  localparam int CFG_PERIOD = 10000;
  localparam int RELEASE_DELAY = 200;

  // Each reset port rises just after the last edge that it must cover
  localparam int CORE_RELEASE = CORE_PERIOD / 2 + (CORE_RESET_CYCLES - 1) * CORE_PERIOD + RELEASE_DELAY;
  localparam int CFG_RELEASE = CFG_PERIOD / 2 + (CFG_RESET_CYCLES - 1) * CFG_PERIOD + RELEASE_DELAY;

  // The core reset ends last, and the checks run from there
  localparam int CHECK_START = CORE_RELEASE;
  localparam int CHECK_END = CHECK_START + 100 * CFG_PERIOD;
  localparam int READ_START = CHECK_START + 20 * CFG_PERIOD;
  localparam int REGISTERS = 12;

  logic [3:0]   rx_clk;
  logic [287:0] rx_lanes;
  logic [3:0]   rx_rst_n;
  logic [31:0]  rx_credit;
  logic [3:0]   tx_clk;
  logic [287:0] tx_lanes;
  logic [31:0]  tx_credit;
  logic         clk_core;
  logic         core_rst_n;
  logic         lp_wr_valid;
  logic         lp_wr_ready;
  logic         lp_wr_last;
  logic [255:0] lp_wr_data;
  logic         lp_rd_req_valid;
  logic         lp_rd_req_ready;
  logic [9:0]   lp_rd_addr;
  logic         lp_rd_valid;
  logic         lp_rd_ready;
  logic [255:0] lp_rd_data;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         rr_in_valid;
  logic [31:0]  rr_in_data;
  logic         rr_out_valid;
  logic [31:0]  rr_out_data;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  douai_age dut (.*);

  // Clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = !clk_core;
  end

  initial begin
    cfg_clk = 1'b0;
    forever #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;
  end

  // Each rx_clk rises first at its own phase, clear of the clk_core edges
  function automatic int rx_phase(input int c);
    return 125 + 250 * c;
  endfunction

  for (genvar c = 0; c < 4; c++) begin : channel
    initial begin
      rx_clk[c] = 1'b0;
      #(rx_phase(c));
      forever begin
        rx_clk[c] = 1'b1;
        #(CORE_PERIOD / 2);
        rx_clk[c] = 1'b0;
        #(CORE_PERIOD / 2);
      end
    end

    // Lanes unknown until the receive reset ends, then IDLE with the payload left unknown
    initial begin
      rx_rst_n[c] = 1'b0;
      rx_lanes[72 * c +: 72] = 'x;
      #(rx_phase(c) + (RX_RESET_CYCLES - 1) * CORE_PERIOD + RELEASE_DELAY);
      rx_rst_n[c] = 1'b1;
      rx_lanes[72 * c + 64 +: 8] = CTL_IDLE;
    end
  end

  // Core side inputs unknown during reset, then an idle host and downstream tile
  initial begin
    scan_en = 1'b0;
    scan_in = 'x;
    core_rst_n = 1'b0;
    tx_credit = 'x;
    lp_wr_valid = 1'bx;
    lp_wr_last = 1'bx;
    lp_wr_data = 'x;
    lp_rd_req_valid = 1'bx;
    lp_rd_addr = 'x;
    lp_rd_ready = 1'bx;
    #(CORE_RELEASE);
    core_rst_n = 1'b1;
    tx_credit = {4{CRD_IDLE}};
    lp_wr_valid = 1'b0;
    lp_rd_req_valid = 1'b0;
    lp_rd_ready = 1'b1;
  end

  initial begin
    cfg_rst_n = 1'b0;
    rr_in_valid = 1'bx;
    rr_in_data = 'x;
    #(CFG_RELEASE);
    cfg_rst_n = 1'b1;
    rr_in_valid = 1'b0;

    // Read every register address on the ring, so that the mirror's data is checked as well
    #(READ_START - CFG_RELEASE);
    for (int r = 0; r < REGISTERS; r++) begin
      @(posedge cfg_clk);
      #(CFG_PERIOD / 5);
      rr_in_valid = 1'b1;
      rr_in_data = {2'b01, 1'b0, 5'd0, 16'd0, 8'(4 * r)};
      @(posedge cfg_clk);
      #(CFG_PERIOD / 5);
      rr_in_data = '0;
      @(posedge cfg_clk);
      #(CFG_PERIOD / 5);
      rr_in_valid = 1'b0;
      rr_in_data = 'x;
      repeat (2) @(posedge cfg_clk);
    end
  end

  int ring_beats = 0;

  always @(posedge cfg_clk) begin
    if ($time > CHECK_START && rr_out_valid === 1'b1)
      ring_beats++;
  end

  // Check counts
  int samples = 0;
  int failures = 0;
  int first_failure = -1;

  string reported [$];

  // Each output is named once, at its first unknown sample
  function automatic bit is_reported(input string name);
    foreach (reported[i])
      if (reported[i] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic expect_known(input string name, input logic [255:0] value);
    if ($isunknown(value)) begin
      if (!is_reported(name)) begin
        $display("fourstate: %s unknown at %0d ps", name, $time);
        reported.push_back(name);
      end
      failures++;
      if (first_failure < 0)
        first_failure = $time;
    end
  endtask

  // Sampling between clock edges, from the end of the last reset
  initial begin
    logic [7:0] code;

    #(CHECK_START - CHECK_START % (CORE_PERIOD / 2) + CORE_PERIOD / 4);
    while ($time < CHECK_END) begin
      samples++;

      for (int c = 0; c < 4; c++) begin
        code = tx_lanes[72 * c + 64 +: 8];
        expect_known($sformatf("rx_credit[%0d:%0d]", 8 * c + 7, 8 * c), rx_credit[8 * c +: 8]);
        expect_known($sformatf("tx_lanes[%0d:%0d]", 72 * c + 71, 72 * c + 64), code);
        expect_known($sformatf("tx_clk[%0d]", c), tx_clk[c]);
        if (code !== CTL_IDLE && code !== CTL_LINKDOWN)
          expect_known($sformatf("tx_lanes[%0d:%0d]", 72 * c + 63, 72 * c), tx_lanes[72 * c +: 64]);
      end

      expect_known("lp_wr_ready", lp_wr_ready);
      expect_known("lp_rd_req_ready", lp_rd_req_ready);
      expect_known("lp_rd_valid", lp_rd_valid);
      expect_known("rr_out_valid", rr_out_valid);
      if (lp_rd_valid === 1'b1)
        expect_known("lp_rd_data", lp_rd_data);
      if (rr_out_valid === 1'b1)
        expect_known("rr_out_data", rr_out_data);

      #(CORE_PERIOD / 2);
    end

    if (ring_beats != 2 * REGISTERS)
      $display("fourstate: the register ring passed %0d beats of %0d", ring_beats, 2 * REGISTERS);
    if (failures == 0 && ring_beats == 2 * REGISTERS) begin
      $display("FOURSTATE PASS: outputs known in %0d samples from %0d ps to %0d ps, %0d register reads",
               samples, CHECK_START, CHECK_END, REGISTERS);
      $finish;
    end
    $display("FOURSTATE FAIL: %0d unknown values in %0d samples, first at %0d ps",
             failures, samples, first_failure);
    $fatal(1, "unknown outputs after reset");
  end

endmodule
