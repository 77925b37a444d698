// Block scanner against its mutant, side by side
module scanner_miter (
  input  logic         clk,
  input  logic         clear,
  input  logic         scan_segment_exists,
  input  logic [3:0]   scan_segment_base,
  input  logic [3:0]   scan_flits_after,
  input  logic         scan_closed_after,
  input  logic         next_segment_exists,
  input  logic [3:0]   next_segment_base,
  input  logic [3:0]   write_slot,
  input  logic [63:0]  scan_slot,
  input  logic [31:0]  scan_bytes,
  input  logic         block_take
);

  logic [3:0]  original_scan_segment;
  logic [7:0]  original_scan_select;
  logic [2:0]  original_scan_byte;
  logic [3:0]  original_scan_need;
  logic        original_block_valid;
  logic [3:0]  original_block_segment;
  logic [3:0]  original_block_base;
  logic        original_block_sparse;
  logic [10:0] original_block_index;
  logic [31:0] original_block_code;
  logic [7:0]  original_block_anchor0;
  logic [7:0]  original_block_anchor1;
  logic [11:0] original_block_counts;

  logic [3:0]  mutant_scan_segment;
  logic [7:0]  mutant_scan_select;
  logic [2:0]  mutant_scan_byte;
  logic [3:0]  mutant_scan_need;
  logic        mutant_block_valid;
  logic [3:0]  mutant_block_segment;
  logic [3:0]  mutant_block_base;
  logic        mutant_block_sparse;
  logic [10:0] mutant_block_index;
  logic [31:0] mutant_block_code;
  logic [7:0]  mutant_block_anchor0;
  logic [7:0]  mutant_block_anchor1;
  logic [11:0] mutant_block_counts;

  age_block_scanner original (
    .clk                (clk),
    .clear              (clear),
    .scan_segment       (original_scan_segment),
    .scan_segment_exists(scan_segment_exists),
    .scan_segment_base  (scan_segment_base),
    .scan_flits_after   (scan_flits_after),
    .scan_closed_after  (scan_closed_after),
    .next_segment_exists(next_segment_exists),
    .next_segment_base  (next_segment_base),
    .write_slot         (write_slot),
    .scan_select        (original_scan_select),
    .scan_byte          (original_scan_byte),
    .scan_slot          (scan_slot),
    .scan_bytes         (scan_bytes),
    .scan_need          (original_scan_need),
    .block_valid        (original_block_valid),
    .block_take         (block_take),
    .block_segment      (original_block_segment),
    .block_base         (original_block_base),
    .block_sparse       (original_block_sparse),
    .block_index        (original_block_index),
    .block_code         (original_block_code),
    .block_anchor0      (original_block_anchor0),
    .block_anchor1      (original_block_anchor1),
    .block_counts       (original_block_counts)
  );

  age_block_scanner_mutant mutant (
    .clk                (clk),
    .clear              (clear),
    .scan_segment       (mutant_scan_segment),
    .scan_segment_exists(scan_segment_exists),
    .scan_segment_base  (scan_segment_base),
    .scan_flits_after   (scan_flits_after),
    .scan_closed_after  (scan_closed_after),
    .next_segment_exists(next_segment_exists),
    .next_segment_base  (next_segment_base),
    .write_slot         (write_slot),
    .scan_select        (mutant_scan_select),
    .scan_byte          (mutant_scan_byte),
    .scan_slot          (scan_slot),
    .scan_bytes         (scan_bytes),
    .scan_need          (mutant_scan_need),
    .block_valid        (mutant_block_valid),
    .block_take         (block_take),
    .block_segment      (mutant_block_segment),
    .block_base         (mutant_block_base),
    .block_sparse       (mutant_block_sparse),
    .block_index        (mutant_block_index),
    .block_code         (mutant_block_code),
    .block_anchor0      (mutant_block_anchor0),
    .block_anchor1      (mutant_block_anchor1),
    .block_counts       (mutant_block_counts)
  );

  // Scanner states
  // Hierarchical references cannot name the scanner's enum members, so its
  // encodings are repeated here; make_mutant.py checks the declaration order.
  localparam logic [2:0] SCAN_START = 3'd0;
  localparam logic [2:0] SCAN_READ = 3'd1;
  localparam logic [2:0] SCAN_ADVANCE = 3'd2;
  localparam logic [2:0] SCAN_NEXT = 3'd3;
  localparam logic [2:0] SCAN_SETUP = 3'd4;

  // Cycles since power-up
  // Cycle 0 is the clear, cycle 1 the first SCAN_START, which loads the
  // fields that clear leaves alone; they are compared from cycle 2.
  logic [1:0] cycle = 2'd0;
  logic       cleared;
  logic       loaded;

  always_ff @(posedge clk) begin
    if (cycle != 2'd2) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign cleared = cycle != 2'd0;
  assign loaded = cycle == 2'd2;

  // Power-up clear
  always_comb begin
    // age_channel clears the unpacker with receive_reset, high through age_reset_sync while core_rst_n is held low.
    if (!cleared) assume (clear);
  end

  // Outputs read every cycle
  always_comb begin
    if (cleared) begin
      same_scan_segment: assert (mutant_scan_segment == original_scan_segment);
      same_scan_select: assert (mutant_scan_select == original_scan_select);
      same_scan_need: assert (mutant_scan_need == original_scan_need);
      same_block_valid: assert (mutant_block_valid == original_block_valid);
      same_block_segment: assert (mutant_block_segment == original_block_segment);
    end
  end

  // Window byte select
  // Outside SCAN_START only. In SCAN_START the scanner reads the HEAD
  // through scan_slot, and offset may still hold what SCAN_NEXT made of
  // first_end for a segment without blocks, which is unset before the
  // first SCAN_ADVANCE.
  always_comb begin
    if (loaded && original.state != SCAN_START) begin
      same_scan_byte: assert (mutant_scan_byte == original_scan_byte);
    end
  end

  // Handed-over block
  // The sequencer loads these only when block_take && block_valid; every
  // cycle with block_valid is checked, since block_take is free here.
  always_comb begin
    if (cleared && original_block_valid) begin
      same_block_index: assert (mutant_block_index == original_block_index);
    end
  end

  // Other handed-over fields, every cycle
  always_comb begin
    if (loaded) begin
      same_block_base: assert (mutant_block_base == original_block_base);
      same_block_sparse: assert (mutant_block_sparse == original_block_sparse);
      same_block_code: assert (mutant_block_code == original_block_code);
      same_block_anchor0: assert (mutant_block_anchor0 == original_block_anchor0);
      same_block_anchor1: assert (mutant_block_anchor1 == original_block_anchor1);
      same_block_counts: assert (mutant_block_counts == original_block_counts);
    end
  end

  // Induction invariants
  // Internal registers that must agree for the output checks to hold
  // from any state, each only where the scanner goes on to use it.
  always_comb begin
    if (cleared) begin
      same_state: assert (mutant.state == original.state);
      known_state: assert (original.state <= SCAN_SETUP);
      same_start_base: assert (mutant.start_base == original.start_base);
      same_segment_flits: assert (mutant.segment_flits == original.segment_flits);
      same_segment_closed: assert (mutant.segment_closed == original.segment_closed);
    end

    if (loaded) begin
      same_base: assert (mutant.base == original.base);
      same_sparse: assert (mutant.sparse == original.sparse);
      same_blocks_left: assert (mutant.blocks_left == original.blocks_left);
      same_code: assert (mutant.code == original.code);
      same_row_origin: assert (mutant.row_origin == original.row_origin);
    end

    if (loaded && original.state != SCAN_START) begin
      same_offset: assert (mutant.offset == original.offset);
    end

    if (cleared && original.state == SCAN_READ) begin
      same_lead_flit: assert (mutant.lead_flit == original.lead_flit);
    end

    if (cleared && original.state == SCAN_NEXT && original.blocks_left != 5'd0) begin
      same_first_end: assert (mutant.first_end == original.first_end);
      same_later_ones: assert (mutant.later_ones == original.later_ones);
    end
  end

  // Block index ahead of the handover
  // SCAN_READ can wait for flits without bound, so the index must already
  // agree there for the induction to close.
  always_comb begin
    if (cleared && (original.state == SCAN_READ
        || original.state == SCAN_ADVANCE
        || original.state == SCAN_NEXT)) begin
      same_block: assert (mutant.block == original.block);
    end

    // In SCAN_SETUP the mutant's index differs by its own setup_flip
    if (cleared && original.state == SCAN_SETUP) begin
      setup_block: assert (mutant.block == (original.block ^ mutant.setup_flip));
    end
  end

endmodule
