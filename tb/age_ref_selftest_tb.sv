// Self-test of the reference model against hand-worked cases
module age_ref_selftest_tb;

  import age_pkg::*;
  import age_ref_pkg::*;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  function automatic void check_hex(input logic [31:0] got, input logic [31:0] expected, input string what);
    check(got === expected, $sformatf("%s: got %h, expected %h", what, got, expected));
  endfunction

  function automatic block_t filled_block(input bf16_t value);
    block_t b;
    foreach (b[i]) b[i] = value;
    return b;
  endfunction

  function automatic bf16_t random_bf16(input logic [7:0] exponent);
    return {1'($urandom), exponent, 7'($urandom)};
  endfunction

  // Sparse block with the first count elements set to value
  function automatic block_t sparse_block(input int count, input bf16_t value);
    block_t b;
    foreach (b[i]) b[i] = (i < count) ? value : 16'h0000;
    return b;
  endfunction

  // FP8 scale

  task automatic test_scale();
    block_t b;
    b = filled_block(16'h3F80);
    check_hex(32'(fp8_scale(b)), 32'd119, "scale of a block of 1.0");

    b = filled_block(16'h0000);
    check_hex(32'(fp8_scale(b)), 32'd0, "scale of an all-zero block");

    b = filled_block(16'h7F80);
    b[3] = 16'h0042;
    b[4] = 16'hFFC1;
    check_hex(32'(fp8_scale(b)), 32'd0, "scale with only Inf, NaN and subnormals");

    b[9] = 16'hBF80;
    check_hex(32'(fp8_scale(b)), 32'd119, "Inf and NaN do not set the scale");

    b = filled_block(16'h0000);
    b[0] = 16'h02C0;
    check_hex(32'(fp8_scale(b)), 32'd0, "scale clamps at zero for E = 5");
    b[1] = 16'h0400;
    check_hex(32'(fp8_scale(b)), 32'd0, "scale for E = 8");
    b[2] = 16'h8480;
    check_hex(32'(fp8_scale(b)), 32'd1, "scale for E = 9");
    b[31] = 16'h7F7F;
    check_hex(32'(fp8_scale(b)), 32'd246, "scale for E = 254");
  endtask

  // E4M3 encoding

  task automatic test_encode();
    // 1.0 over scale 119 is 256, the E4M3 value e = 15, m = 0
    check_hex(32'(bf16_to_e4m3(16'h3F80, 8'd119)), 32'h78, "1.0 with block max 1.0");
    check_hex(32'(bf16_to_e4m3(16'hBF80, 8'd119)), 32'hF8, "-1.0 with block max 1.0");

    // Saturation at 448
    check_hex(32'(bf16_to_e4m3(16'h3FE0, 8'd119)), 32'h7E, "1.75 is exactly 448");
    check_hex(32'(bf16_to_e4m3(16'h3FE8, 8'd119)), 32'h7E, "1.8125 ties down to 448");
    check_hex(32'(bf16_to_e4m3(16'h3FF0, 8'd119)), 32'h7E, "1.875 saturates");
    check_hex(32'(bf16_to_e4m3(16'h3FF8, 8'd119)), 32'h7E, "1.9375 saturates");
    check_hex(32'(bf16_to_e4m3(16'hBFF8, 8'd119)), 32'hFE, "-1.9375 saturates");
    check_hex(32'(bf16_to_e4m3(16'h4780, 8'd119)), 32'h7E, "2^16 far above the scale saturates");

    // Rounding up across a binade
    check_hex(32'(bf16_to_e4m3(16'h3F78, 8'd119)), 32'h78, "0.96875 ties up to 256");
    check_hex(32'(bf16_to_e4m3(16'h3F7C, 8'd119)), 32'h78, "0.984375 rounds up to 256");
    check_hex(32'(bf16_to_e4m3(16'h3F70, 8'd119)), 32'h77, "0.9375 stays in its binade");

    // Ties to even
    check_hex(32'(bf16_to_e4m3(16'h3F88, 8'd119)), 32'h78, "1.0625 ties down to even");
    check_hex(32'(bf16_to_e4m3(16'h3F98, 8'd119)), 32'h7A, "1.1875 ties up to even");
    check_hex(32'(bf16_to_e4m3(16'h3F89, 8'd119)), 32'h79, "just above a tie rounds up");
    check_hex(32'(bf16_to_e4m3(16'h3F87, 8'd119)), 32'h78, "just below a tie rounds down");

    // Subnormal results
    check_hex(32'(bf16_to_e4m3(16'h3880, 8'd119)), 32'h08, "2^-14 is the smallest normal");
    check_hex(32'(bf16_to_e4m3(16'h3800, 8'd119)), 32'h04, "2^-15 is subnormal m = 4");
    check_hex(32'(bf16_to_e4m3(16'h37C0, 8'd119)), 32'h03, "1.5 * 2^-16 is subnormal m = 3");
    check_hex(32'(bf16_to_e4m3(16'h3700, 8'd119)), 32'h01, "2^-17 is the smallest subnormal");
    check_hex(32'(bf16_to_e4m3(16'h3720, 8'd119)), 32'h01, "1.25 * 2^-17 rounds down");
    check_hex(32'(bf16_to_e4m3(16'h3740, 8'd119)), 32'h02, "1.5 * 2^-17 ties to even m = 2");
    check_hex(32'(bf16_to_e4m3(16'h36C0, 8'd119)), 32'h01, "1.5 * 2^-18 rounds up to m = 1");
    check_hex(32'(bf16_to_e4m3(16'h3680, 8'd119)), 32'h00, "2^-18 is half the smallest subnormal");
    check_hex(32'(bf16_to_e4m3(16'hB680, 8'd119)), 32'h80, "-2^-18 goes to negative zero");
    check_hex(32'(bf16_to_e4m3(16'h3200, 8'd119)), 32'h00, "2^-27 underflows");
    check_hex(32'(bf16_to_e4m3(16'h3878, 8'd119)), 32'h08, "subnormal rounds up to the smallest normal");

    // Inf, NaN and zeros
    check_hex(32'(bf16_to_e4m3(16'h7F80, 8'd119)), 32'h7F, "+Inf");
    check_hex(32'(bf16_to_e4m3(16'hFF80, 8'd119)), 32'hFF, "-Inf");
    check_hex(32'(bf16_to_e4m3(16'h7FC1, 8'd119)), 32'h7F, "+NaN");
    check_hex(32'(bf16_to_e4m3(16'hFFC0, 8'd0)), 32'hFF, "-NaN");
    check_hex(32'(bf16_to_e4m3(16'h0000, 8'd119)), 32'h00, "+0");
    check_hex(32'(bf16_to_e4m3(16'h8000, 8'd119)), 32'h80, "-0");
    check_hex(32'(bf16_to_e4m3(16'h0001, 8'd0)), 32'h00, "BF16 subnormal");
    check_hex(32'(bf16_to_e4m3(16'h8045, 8'd0)), 32'h80, "negative BF16 subnormal");

    // Small block with the scale at zero, 1.5 * 2^-122 over 2^-127 is 48
    check_hex(32'(bf16_to_e4m3(16'h02C0, 8'd0)), 32'h64, "1.5 * 2^-122 with scale 0");
  endtask

  // E4M3 decoding

  task automatic test_decode();
    check_hex(32'(e4m3_to_bf16(8'h78, 8'd119)), 32'h3F80, "0x78 with scale 119");
    check_hex(32'(e4m3_to_bf16(8'h7E, 8'd119)), 32'h3FE0, "448 with scale 119");
    check_hex(32'(e4m3_to_bf16(8'hFE, 8'd119)), 32'hBFE0, "-448 with scale 119");
    check_hex(32'(e4m3_to_bf16(8'h7F, 8'd119)), 32'h7FC0, "+NaN");
    check_hex(32'(e4m3_to_bf16(8'hFF, 8'd3)), 32'hFFC0, "-NaN");
    check_hex(32'(e4m3_to_bf16(8'h00, 8'd119)), 32'h0000, "+0");
    check_hex(32'(e4m3_to_bf16(8'h80, 8'd119)), 32'h8000, "-0");
    check_hex(32'(e4m3_to_bf16(8'h01, 8'd119)), 32'h3700, "subnormal m = 1");
    check_hex(32'(e4m3_to_bf16(8'h03, 8'd119)), 32'h37C0, "subnormal m = 3");
    check_hex(32'(e4m3_to_bf16(8'h84, 8'd119)), 32'hB800, "subnormal m = -4");
    check_hex(32'(e4m3_to_bf16(8'h07, 8'd119)), 32'h3860, "subnormal m = 7");
    check_hex(32'(e4m3_to_bf16(8'h01, 8'd10)), 32'h0080, "subnormal at the bottom of BF16");
    check_hex(32'(e4m3_to_bf16(8'h01, 8'd9)), 32'h0000, "subnormal below BF16 flushes to zero");
    check_hex(32'(e4m3_to_bf16(8'h81, 8'd5)), 32'h8000, "negative flush keeps the sign");
    check_hex(32'(e4m3_to_bf16(8'h08, 8'd6)), 32'h0000, "exponent field zero flushes");
    check_hex(32'(e4m3_to_bf16(8'h08, 8'd7)), 32'h0080, "exponent field one");
    check_hex(32'(e4m3_to_bf16(8'h7E, 8'd246)), 32'h7F60, "448 with the top scale");
    check_hex(32'(e4m3_to_bf16(8'h7E, 8'd247)), 32'h7F80, "exponent field 255 becomes Inf");
    check_hex(32'(e4m3_to_bf16(8'hF0, 8'd255)), 32'hFF80, "negative overflow is -Inf");
  endtask

  // Every E4M3 code decodes and encodes back to itself
  task automatic test_e4m3_codes();
    int mismatches;
    logic [7:0] code;
    logic [7:0] again;
    mismatches = 0;
    for (int scale = 20; scale <= 240; scale += 110) begin
      for (int value = 0; value < 256; value++) begin
        code = 8'(value);
        again = bf16_to_e4m3(e4m3_to_bf16(code, 8'(scale)), 8'(scale));
        if (again !== code) begin
          mismatches++;
          $display("  code %h scale %0d came back as %h", code, scale, again);
        end
      end
    end
    check(mismatches == 0, "every E4M3 code survives a decode and encode");
  endtask

  // Block codecs

  task automatic test_blocks();
    block_t b;
    block_t decoded;
    byte_t bytes [68];
    int length;
    bit ok;

    // FP8 block of 1.0
    b = filled_block(16'h3F80);
    length = encode_block(b, FORMAT_FP8, bytes);
    check(length == 33, "FP8 block length");
    ok = bytes[0] == 8'd119;
    for (int i = 1; i <= 32; i++) ok &= bytes[i] == 8'h78;
    for (int i = 33; i < 68; i++) ok &= bytes[i] == 8'h00;
    check(ok, "FP8 block of 1.0 bytes");

    // All-zero FP8 block
    b = filled_block(16'h0000);
    length = encode_block(b, FORMAT_FP8, bytes);
    ok = length == 33;
    foreach (bytes[i]) ok &= bytes[i] == 8'h00;
    check(ok, "all-zero FP8 block is 33 zero bytes");
    decoded = decode_block(bytes, FORMAT_FP8);
    ok = 1;
    foreach (decoded[i]) ok &= decoded[i] == 16'h0000;
    check(ok, "all-zero FP8 block decodes to zeros");

    // Sparse block with -0 dropped
    b = filled_block(16'h0000);
    b[0] = 16'h3F80;
    b[1] = 16'h8000;
    b[3] = 16'h0001;
    b[5] = 16'hFFC0;
    b[31] = 16'hC000;
    length = encode_block(b, FORMAT_SPARSE, bytes);
    check(length == 12, $sformatf("sparse block length %0d, expected 12", length));
    ok = {bytes[3], bytes[2], bytes[1], bytes[0]} == 32'h8000_0029;
    ok &= {bytes[5], bytes[4]} == 16'h3F80;
    ok &= {bytes[7], bytes[6]} == 16'h0001;
    ok &= {bytes[9], bytes[8]} == 16'hFFC0;
    ok &= {bytes[11], bytes[10]} == 16'hC000;
    for (int i = 12; i < 68; i++) ok &= bytes[i] == 8'h00;
    check(ok, "sparse bitmap and values with -0 dropped");
    decoded = decode_block(bytes, FORMAT_SPARSE);
    ok = decoded[0] == 16'h3F80 && decoded[1] == 16'h0000 && decoded[3] == 16'h0001;
    ok &= decoded[5] == 16'hFFC0 && decoded[31] == 16'hC000 && decoded[2] == 16'h0000;
    check(ok, "sparse block lands -0 as +0");

    // Sparse length limits
    b = filled_block(16'h8000);
    check(encode_block(b, FORMAT_SPARSE, bytes) == 4, "sparse block of -0 is 4 bytes");
    b = filled_block(16'h4000);
    check(encode_block(b, FORMAT_SPARSE, bytes) == 68, "dense sparse block is 68 bytes");
    check(sparse_length(32'hFFFF_FFFF) == 68, "sparse length from a full bitmap");
  endtask

  // Header and segment layout

  task automatic test_segments();
    block_t b;
    coded_block_t block;
    segment_t seg;
    logic [31:0] header;
    byte_t payload [68];

    check_hex(make_header(5'd1, 1'b0, 5'd0, 5'd0, 10'd0), 32'h0000_0001, "origin at bit 0");
    check_hex(make_header(5'd0, 1'b1, 5'd0, 5'd0, 10'd0), 32'h0000_0020, "format at bit 5");
    check_hex(make_header(5'd0, 1'b0, 5'd1, 5'd0, 10'd0), 32'h0000_0040, "hops at bit 6");
    check_hex(make_header(5'd0, 1'b0, 5'd0, 5'd1, 10'd0), 32'h0000_0800, "blocks at bit 11");
    check_hex(make_header(5'd0, 1'b0, 5'd0, 5'd0, 10'd1), 32'h0001_0000, "first at bit 16");
    check_hex(make_header(5'd0, 1'b0, 5'd0, 5'd0, 10'h3FF), 32'h03FF_0000, "first ends at bit 25");
    check_hex(make_header(5'h15, 1'b1, 5'h0A, 5'd17, 10'h2A5), 32'h02A5_8AB5, "all header fields");
    check_hex(forward_header(32'h02A5_8AB5), 32'h02A5_8A75, "forwarding decrements hops only");

    // Two FP8 blocks of 1.0 in one segment
    b = filled_block(16'h3F80);
    block = code_block(b, FORMAT_FP8, 0);
    foreach (payload[j]) payload[j] = 8'h00;
    for (int j = 0; j < 33; j++) begin
      payload[j] = block.bytes[j];
      payload[33 + j] = block.bytes[j];
    end
    header = make_header(5'd3, FORMAT_FP8, 5'd30, 5'd2, 10'd8);
    pack_segment(header, payload, 66, seg);
    check_hex(32'(seg[0][71:64]), 32'(CTL_HEAD), "flit 0 is HEAD");
    for (int f = 1; f < 8; f++) check_hex(32'(seg[f][71:64]), 32'(CTL_BODY), $sformatf("flit %0d is BODY", f));
    check_hex(32'(seg[8][71:64]), 32'(CTL_TAIL), "flit 8 is TAIL");
    check(seg[0][63:0] == 64'h7878_7877_0008_1783, $sformatf("flit 0 payload %h", seg[0][63:0]));
    check(seg[4][63:0] == 64'h7878_7778_7878_7878, $sformatf("flit 4 payload %h", seg[4][63:0]));
    check(seg[8][63:0] == 64'h0000_7878_7878_7878, $sformatf("flit 8 payload %h", seg[8][63:0]));

    // Bytes past the payload length are padded with zero
    foreach (payload[j]) payload[j] = 8'hAB;
    pack_segment(header, payload, 5, seg);
    check(seg[0][63:0] == 64'hABAB_ABAB_0008_1783, $sformatf("short payload, flit 0 %h", seg[0][63:0]));
    check(seg[1][63:0] == 64'h0000_0000_0000_00AB, $sformatf("zero padding, flit 1 %h", seg[1][63:0]));
  endtask

  // Greedy packing of one channel

  task automatic test_packing();
    coded_block_t blocks [$];
    coded_block_t found [$];
    block_t chunk [$];
    stored_segment_t segments [$];
    logic [31:0] header;
    int count;
    int dropped;
    int lengths [7] = '{36, 32, 6, 64, 4, 68, 4};
    int expected_counts [5] = '{2, 1, 2, 1, 1};
    int expected_first [5] = '{2, 10, 14, 22, 26};
    bit ok;

    // Five FP8 blocks of channel 0 fill two segments and start a third
    for (int k = 0; k < 5; k++) blocks.push_back(code_block(sparse_block(k, 16'h3F80), FORMAT_FP8, 4 * k));
    count = pack_channel(blocks, 5'd7, FORMAT_FP8, 5'd30, segments, dropped);
    check(count == 3 && dropped == 0, $sformatf("FP8 packing gives %0d segments", count));
    if (count == 3) begin
      check_hex(segments[0].flits[0][31:0], make_header(5'd7, FORMAT_FP8, 5'd30, 5'd2, 10'd0), "FP8 header 0");
      check_hex(segments[1].flits[0][31:0], make_header(5'd7, FORMAT_FP8, 5'd30, 5'd2, 10'd8), "FP8 header 1");
      check_hex(segments[2].flits[0][31:0], make_header(5'd7, FORMAT_FP8, 5'd30, 5'd1, 10'd16), "FP8 header 2");
    end

    // Sparse blocks of channel 2, lengths 36 32 | 6 | 64 4 | 68 | 4
    blocks.delete();
    for (int k = 0; k < 7; k++) begin
      blocks.push_back(code_block(sparse_block((lengths[k] - 4) / 2, 16'h4040), FORMAT_SPARSE, 2 + 4 * k));
    end
    count = pack_channel(blocks, 5'd1, FORMAT_SPARSE, 5'd4, segments, dropped);
    check(count == 5 && dropped == 0, $sformatf("sparse packing gives %0d segments", count));
    if (count == 5) begin
      for (int s = 0; s < 5; s++) begin
        header = make_header(5'd1, FORMAT_SPARSE, 5'd4, 5'(expected_counts[s]), 10'(expected_first[s]));
        check_hex(segments[s].flits[0][31:0], header, $sformatf("sparse header %0d", s));
      end
    end

    // Every block comes back out of its segment
    found.delete();
    foreach (segments[s]) begin
      coded_block_t part [$];
      void'(unpack_segment(segments[s].flits, header, part));
      foreach (part[k]) found.push_back(part[k]);
    end
    ok = found.size() == blocks.size();
    for (int k = 0; k < found.size() && ok; k++) begin
      ok &= found[k].length == blocks[k].length && found[k].index == blocks[k].index;
      for (int j = 0; j < 68; j++) ok &= found[k].bytes[j] == blocks[k].bytes[j];
    end
    check(ok, "unpacking returns the packed blocks");

    // Seventeen empty blocks fill a segment exactly
    blocks.delete();
    for (int k = 0; k < 18; k++) blocks.push_back(code_block(sparse_block(0, 16'h0000), FORMAT_SPARSE, 3 + 4 * k));
    count = pack_channel(blocks, 5'd0, FORMAT_SPARSE, 5'd0, segments, dropped);
    check(count == 2, $sformatf("18 empty blocks give %0d segments", count));
    if (count == 2) begin
      check_hex(32'(segments[0].flits[0][15:11]), 32'd17, "first segment holds 17 blocks");
      check_hex(32'(segments[1].flits[0][25:16]), 32'd71, "second segment starts at block 71");
    end

    // A gap in the indices closes the segment
    blocks.delete();
    blocks.push_back(code_block(sparse_block(1, 16'h3F80), FORMAT_SPARSE, 1));
    blocks.push_back(code_block(sparse_block(1, 16'h3F80), FORMAT_SPARSE, 5));
    blocks.push_back(code_block(sparse_block(1, 16'h3F80), FORMAT_SPARSE, 13));
    count = pack_channel(blocks, 5'd0, FORMAT_SPARSE, 5'd0, segments, dropped);
    check(count == 2, $sformatf("index gap gives %0d segments", count));

    // A full store leaves out the block that needs a 29th segment and every later one
    blocks.delete();
    for (int k = 0; k < 59; k++) blocks.push_back(code_block(sparse_block(3, 16'h3F80), FORMAT_FP8, 4 * k));
    count = pack_channel(blocks, 5'd0, FORMAT_FP8, 5'd0, segments, dropped);
    check(count == 28 && dropped == 3, $sformatf("store full: %0d segments, %0d dropped", count, dropped));
    blocks.pop_back();
    blocks.pop_back();
    blocks.pop_back();
    count = pack_channel(blocks, 5'd0, FORMAT_FP8, 5'd0, segments, dropped);
    check(count == 28 && dropped == 0, $sformatf("56 FP8 blocks: %0d segments, %0d dropped", count, dropped));

    // Chunk of ten blocks from index 505 spreads over the channels and stops at 511
    chunk.delete();
    for (int n = 0; n < 10; n++) chunk.push_back(sparse_block(n, 16'h3F80));
    count = channel_blocks(chunk, 505, FORMAT_SPARSE, 1, blocks);
    check(count == 2 && blocks[0].index == 505 && blocks[1].index == 509, "chunk blocks of channel 1");
    if (count == 2) check(blocks[1].length == 12, "channel 1 takes chunk block 4");
    count = channel_blocks(chunk, 505, FORMAT_SPARSE, 0, blocks);
    check(count == 1 && blocks[0].index == 508, "chunk blocks of channel 0 stop at the window end");
  endtask

  // Window and local words

  task automatic test_window();
    landing_t place;
    place = landing_place(6, 3, 8'hE4);
    check(place.pair == 2 && place.bank == 5 && place.address == 3, "block 6 row 3 with XBAR 0xE4");
    place = landing_place(6, 0, 8'h1B);
    check(place.pair == 1 && place.bank == 2 && place.address == 2, "block 6 row 0 with XBAR 0x1B");
    place = landing_place(511, 2, 8'hE4);
    check(place.pair == 3 && place.bank == 6 && place.address == 255, "block 511 row 2");
    place = landing_place(0, 1, 8'h00);
    check(place.pair == 0 && place.bank == 1 && place.address == 0, "block 0 row 1 with XBAR 0");
    check(window_row(6, 3) == 27, "window row of block 6 row 3");
    check(word_block(13) == 6 && word_row(13, 0) == 2 && word_row(13, 1) == 3, "local word 13");
    check(word_block(12) == 6 && word_row(12, 0) == 0 && word_row(12, 1) == 1, "local word 12");
    check(row_word(6, 3) == 13 && row_word(6, 0) == 12, "word of a block row");
    check(block_in_window(511) && !block_in_window(512), "window ends at block 511");
  endtask

  // Real conversion helpers

  task automatic test_real();
    int mismatches;
    bf16_t value;
    check_hex(32'(real_to_bf16(1.0)), 32'h3F80, "1.0 to BF16");
    check_hex(32'(real_to_bf16(-2.5)), 32'hC020, "-2.5 to BF16");
    check_hex(32'(real_to_bf16(448.0)), 32'h43E0, "448 to BF16");
    check_hex(32'(real_to_bf16(1.0 + pow2(-8))), 32'h3F80, "BF16 tie to even down");
    check_hex(32'(real_to_bf16(1.0 + 3.0 * pow2(-8))), 32'h3F82, "BF16 tie to even up");
    check_hex(32'(real_to_bf16(1.0 + pow2(-8) + pow2(-20))), 32'h3F81, "BF16 above a tie");
    check_hex(32'(real_to_bf16(2.0 - pow2(-9))), 32'h4000, "BF16 rounds up across a binade");
    check_hex(32'(real_to_bf16(3.4e38)), 32'h7F80, "BF16 overflow to Inf");
    check_hex(32'(real_to_bf16(-(2.0 - pow2(-7)) * pow2(127))), 32'hFF7F, "largest negative BF16");
    check_hex(32'(real_to_bf16((2.0 - pow2(-7) + pow2(-9)) * pow2(127))), 32'h7F7F, "below the Inf rounding point");
    check_hex(32'(real_to_bf16((2.0 - pow2(-8)) * pow2(127))), 32'h7F80, "tie at the top rounds to Inf");
    check_hex(32'(real_to_bf16(1.0e-40)), 32'h0001, "BF16 subnormal");
    check_hex(32'(real_to_bf16(pow2(-134))), 32'h0000, "BF16 subnormal tie to zero");
    check_hex(32'(real_to_bf16(3.0 * pow2(-134))), 32'h0002, "BF16 subnormal tie up");
    check_hex(32'(real_to_bf16(0.0)), 32'h0000, "+0 to BF16");
    check_hex(32'(real_to_bf16(-0.0)), 32'h8000, "-0 to BF16");

    // Every non-NaN BF16 value survives a trip through real
    mismatches = 0;
    for (int x = 0; x < 65536; x++) begin
      value = 16'(x);
      if (value[14:7] == 8'hFF && value[6:0] != 0) continue;
      if (real_to_bf16(bf16_to_real(value)) !== value) mismatches++;
    end
    check(mismatches == 0, $sformatf("BF16 to real and back, %0d mismatches", mismatches));
  endtask

  // Random round trips

  task automatic test_random_fp8();
    block_t b;
    block_t decoded;
    byte_t bytes [68];
    logic [7:0] scale;
    real unit;
    real original;
    real landed;
    real ulp;
    int power;
    int top;
    int errors;
    int saturated;
    int subnormal;
    errors = 0;
    saturated = 0;
    subnormal = 0;

    for (int n = 0; n < 1000; n++) begin
      top = 25 + int'($urandom_range(229));
      foreach (b[i]) begin
        b[i] = random_bf16(8'(top - int'($urandom_range(24))));
        case ($urandom_range(40))
          0: b[i] = {1'($urandom), 15'h0000};
          1: b[i] = {1'($urandom), 8'h00, 7'($urandom)};
          2: b[i] = {1'($urandom), 15'h7F80};
          3: b[i] = {1'($urandom), 15'h7FC0};
          default: ;
        endcase
      end

      void'(encode_block(b, FORMAT_FP8, bytes));
      decoded = decode_block(bytes, FORMAT_FP8);
      for (int j = 1; j <= 32; j++) begin
        if (bytes[j][6:3] == 4'd0 && bytes[j][2:0] != 3'd0) subnormal++;
      end
      scale = fp8_scale(b);
      unit = pow2(int'(scale) - 127);

      foreach (b[i]) begin
        if (b[i][14:7] == 8'hFF) begin
          if (decoded[i] !== {b[i][15], 15'h7FC0}) errors++;
          continue;
        end
        original = bf16_to_real(b[i]) / unit;
        landed = bf16_to_real(decoded[i]) / unit;
        if (original > 448.0 || original < -448.0) begin
          saturated++;
          if (landed != (original > 0.0 ? 448.0 : -448.0)) errors++;
          continue;
        end
        power = int'(b[i][14:7]) - int'(scale);
        ulp = pow2((power < -6 ? -6 : power) - 3);
        if (decoded[i][15] != b[i][15]) errors++;
        if ((original - landed) > ulp / 2.0 || (landed - original) > ulp / 2.0) begin
          errors++;
          $display("  block %0d element %0d: %h landed as %h, scale %0d", n, i, b[i], decoded[i], scale);
        end
      end
    end
    check(errors == 0, $sformatf("1000 random FP8 blocks, %0d errors", errors));
    check(saturated > 0, "random FP8 blocks include saturation");
    check(subnormal > 0, "random FP8 blocks include subnormal codes");
  endtask

  task automatic test_random_sparse();
    block_t b;
    block_t decoded;
    byte_t bytes [68];
    int length;
    int errors;
    errors = 0;

    for (int n = 0; n < 1000; n++) begin
      foreach (b[i]) begin
        case ($urandom_range(5))
          0: b[i] = 16'h0000;
          1: b[i] = 16'h8000;
          2: b[i] = {1'($urandom), 8'h00, 7'($urandom)};
          default: b[i] = 16'($urandom);
        endcase
      end

      length = encode_block(b, FORMAT_SPARSE, bytes);
      decoded = decode_block(bytes, FORMAT_SPARSE);
      if (length != 4 + 2 * $countones({bytes[3], bytes[2], bytes[1], bytes[0]})) errors++;
      foreach (b[i]) begin
        if (decoded[i] !== ((b[i] == 16'h8000) ? 16'h0000 : b[i])) errors++;
      end
    end
    check(errors == 0, $sformatf("1000 random sparse blocks, %0d errors", errors));
  endtask

  initial begin
    test_scale();
    test_encode();
    test_decode();
    test_e4m3_codes();
    test_blocks();
    test_segments();
    test_packing();
    test_window();
    test_real();
    test_random_fp8();
    test_random_sparse();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
