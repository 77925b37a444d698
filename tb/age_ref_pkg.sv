// Reference model of the block codecs, segment packing and landing map
package age_ref_pkg;

  import age_pkg::*;

  typedef logic [15:0] bf16_t;
  typedef bf16_t block_t [32];
  typedef logic [7:0] byte_t;
  typedef logic [71:0] flit_t;
  typedef flit_t segment_t [9];

  // One encoded block of a channel
  typedef struct {
    byte_t bytes [68];
    int length;
    int index;
  } coded_block_t;

  // Segment as held in a channel's store. The wrapper keeps Verilator able
  // to build queues of segments.
  typedef struct {
    segment_t flits;
  } stored_segment_t;

  // Landing place of one row
  typedef struct packed {
    logic [1:0] pair;
    logic [2:0] bank;
    logic [7:0] address;
  } landing_t;

  // Rounding and real helpers

  function automatic longint unsigned shift_round(input longint unsigned value, input int shift);
    longint unsigned kept;
    longint unsigned rest;
    longint unsigned half;
    if (shift <= 0) return value;
    if (shift > 62) return 0;
    kept = value >> shift;
    rest = value & ((64'd1 << shift) - 64'd1);
    half = 64'd1 << (shift - 1);
    if (rest > half || (rest == half && kept[0])) kept = kept + 64'd1;
    return kept;
  endfunction

  function automatic real pow2(input int power);
    return $bitstoreal({1'b0, 11'(power + 1023), 52'd0});
  endfunction

  function automatic bf16_t real_to_bf16(input real value);
    logic [63:0] bits;
    logic sign;
    int exponent;
    int power;
    int shift;
    int rounded;
    int code;
    bits = $realtobits(value);
    sign = bits[63];
    exponent = int'(bits[62:52]);

    if (exponent == 2047) return (bits[51:0] != 0) ? {sign, 15'h7FC0} : {sign, 15'h7F80};
    if (exponent == 0) return {sign, 15'h0000};

    power = exponent - 1023;
    if (power > 127) return {sign, 15'h7F80};
    shift = (power >= -126) ? 45 : 45 - 126 - power;
    rounded = int'(shift_round({12'd1, bits[51:0]}, shift));
    code = (power >= -126) ? (power + 126) * 128 + rounded : rounded;
    if (code >= 255 * 128) return {sign, 15'h7F80};
    return {sign, 15'(code)};
  endfunction

  function automatic real bf16_to_real(input bf16_t x);
    int exponent;
    int lead;
    logic [51:0] fraction;
    exponent = int'(x[14:7]);
    if (exponent == 255) return $bitstoreal({x[15], 11'h7FF, (x[6:0] != 0) ? 52'h8_0000_0000_0000 : 52'd0});
    if (exponent != 0) return $bitstoreal({x[15], 11'(exponent + 896), x[6:0], 45'd0});
    if (x[6:0] == 0) return $bitstoreal({x[15], 63'd0});

    lead = 0;
    for (int i = 0; i < 7; i++) begin
      if (x[i]) lead = i;
    end
    fraction = 52'(x[6:0]) << (52 - lead);
    return $bitstoreal({x[15], 11'(lead - 133 + 1023), fraction});
  endfunction

  // FP8 codec

  function automatic logic [7:0] fp8_scale(input block_t b);
    int emax;
    int exponent;
    emax = 0;
    foreach (b[i]) begin
      exponent = int'(b[i][14:7]);
      if (exponent > emax && exponent < 255) emax = exponent;
    end
    if (emax < 8) return 8'd0;
    return 8'(emax - 8);
  endfunction

  function automatic logic [7:0] bf16_to_e4m3(input bf16_t x, input logic [7:0] scale);
    logic sign;
    int exponent;
    int power;
    int shift;
    int rounded;
    int code;
    sign = x[15];
    exponent = int'(x[14:7]);
    if (exponent == 255) return {sign, 7'h7F};
    if (exponent == 0) return {sign, 7'h00};

    // Value over the scale is {1, mantissa} times 2^(power - 7)
    power = exponent - int'(scale);
    if (power > 8) return {sign, 7'h7E};
    shift = (power >= -6) ? 4 : -power - 2;
    rounded = int'(shift_round(64'({1'b1, x[6:0]}), shift));
    code = (power >= -6) ? (power + 6) * 8 + rounded : rounded;
    if (code > 126) code = 126;
    return {sign, 7'(code)};
  endfunction

  function automatic bf16_t e4m3_to_bf16(input logic [7:0] e, input logic [7:0] scale);
    logic sign;
    int field;
    int mantissa;
    int lead;
    int exponent;
    logic [6:0] fraction;
    sign = e[7];
    field = int'(e[6:3]);
    mantissa = int'(e[2:0]);
    if (field == 15 && mantissa == 7) return {sign, 15'h7FC0};
    if (field == 0 && mantissa == 0) return {sign, 15'h0000};

    if (field == 0) begin
      lead = (mantissa >= 4) ? 2 : (mantissa >= 2) ? 1 : 0;
      exponent = lead + int'(scale) - 9;
      fraction = 7'(mantissa << (7 - lead));
    end else begin
      exponent = field + int'(scale) - 7;
      fraction = 7'(mantissa << 4);
    end

    if (exponent <= 0) return {sign, 15'h0000};
    if (exponent >= 255) return {sign, 15'h7F80};
    return {sign, 8'(exponent), fraction};
  endfunction

  // Block codecs

  function automatic int sparse_length(input logic [31:0] bitmap);
    return 4 + 2 * $countones(bitmap);
  endfunction

  function automatic int encode_block(input block_t b, input logic format, output byte_t bytes[68]);
    logic [7:0] scale;
    logic [31:0] bitmap;
    int length;
    foreach (bytes[j]) bytes[j] = 8'h00;

    if (format == FORMAT_FP8) begin
      scale = fp8_scale(b);
      bytes[0] = scale;
      foreach (b[i]) bytes[1 + i] = bf16_to_e4m3(b[i], scale);
      return 33;
    end

    // Negative zero has bits 14 to 0 clear and is dropped
    bitmap = 32'd0;
    length = 4;
    foreach (b[i]) begin
      if (b[i][14:0] != 15'd0) begin
        bitmap[i] = 1'b1;
        bytes[length] = b[i][7:0];
        bytes[length + 1] = b[i][15:8];
        length = length + 2;
      end
    end
    for (int j = 0; j < 4; j++) bytes[j] = bitmap[8 * j +: 8];
    return length;
  endfunction

  function automatic block_t decode_block(input byte_t bytes[68], input logic format);
    block_t b;
    logic [31:0] bitmap;
    int position;

    if (format == FORMAT_FP8) begin
      foreach (b[i]) b[i] = e4m3_to_bf16(bytes[1 + i], bytes[0]);
      return b;
    end

    bitmap = {bytes[3], bytes[2], bytes[1], bytes[0]};
    position = 4;
    foreach (b[i]) begin
      if (bitmap[i]) begin
        b[i] = {bytes[position + 1], bytes[position]};
        position = position + 2;
      end else begin
        b[i] = 16'h0000;
      end
    end
    return b;
  endfunction

  // Segments

  function automatic logic [31:0] make_header(input logic [4:0] origin, input logic format, input logic [4:0] hops,
                                              input logic [4:0] blocks, input logic [9:0] first);
    return {6'd0, first, blocks, hops, format, origin};
  endfunction

  function automatic logic [31:0] forward_header(input logic [31:0] header);
    logic [31:0] forwarded;
    forwarded = header;
    forwarded[HDR_HOPS_LSB +: 5] = header[HDR_HOPS_LSB +: 5] - 5'd1;
    return forwarded;
  endfunction

  function automatic void pack_segment(input logic [31:0] header, input byte_t payload[68], input int payload_len,
                                       output segment_t seg);
    byte_t stream [72];
    for (int j = 0; j < 4; j++) stream[j] = header[8 * j +: 8];
    for (int j = 0; j < PAYLOAD_BYTES; j++) stream[4 + j] = (j < payload_len) ? payload[j] : 8'h00;

    for (int f = 0; f < SEGMENT_FLITS; f++) begin
      for (int j = 0; j < 8; j++) seg[f][8 * j +: 8] = stream[8 * f + j];
      if (f == 0) seg[f][71:64] = CTL_HEAD;
      else if (f == SEGMENT_FLITS - 1) seg[f][71:64] = CTL_TAIL;
      else seg[f][71:64] = CTL_BODY;
    end
  endfunction

  // Greedy packing of one channel's blocks in window order. A block also
  // starts a new segment when its index does not follow the open segment's
  // last block, because the header can only describe every fourth index.
  // Once a block would need segment STORE_SEGMENTS + 1, it and every later
  // block are left out and counted in dropped.
  function automatic int pack_channel(input coded_block_t blocks[$], input logic [4:0] origin, input logic format,
                                      input logic [4:0] hops, output stored_segment_t segments[$], output int dropped);
    byte_t payload [68];
    stored_segment_t stored;
    int count;
    int used;
    int first;
    bit joins;
    segments.delete();
    dropped = 0;
    count = 0;
    used = 0;
    first = 0;

    for (int k = 0; k < blocks.size(); k++) begin
      joins = count > 0 && used + blocks[k].length <= PAYLOAD_BYTES && count < MAX_BLOCKS
              && blocks[k].index == first + 4 * count;

      if (count > 0 && !joins) begin
        pack_segment(make_header(origin, format, hops, 5'(count), 10'(first)), payload, used, stored.flits);
        segments.push_back(stored);
        count = 0;
      end

      if (count == 0) begin
        if (segments.size() >= STORE_SEGMENTS) begin
          dropped = blocks.size() - k;
          break;
        end
        foreach (payload[j]) payload[j] = 8'h00;
        first = blocks[k].index;
        used = 0;
      end

      for (int j = 0; j < blocks[k].length; j++) payload[used + j] = blocks[k].bytes[j];
      used = used + blocks[k].length;
      count = count + 1;
    end

    if (count > 0) begin
      pack_segment(make_header(origin, format, hops, 5'(count), 10'(first)), payload, used, stored.flits);
      segments.push_back(stored);
    end
    return segments.size();
  endfunction

  // Splits a segment into its header and whole blocks. Returns the number of
  // blocks found, which is less than the header's count when a block runs
  // past the segment.
  function automatic int unpack_segment(input segment_t seg, output logic [31:0] header, output coded_block_t blocks[$]);
    byte_t stream [72];
    coded_block_t block;
    logic format;
    int count;
    int position;
    int length;
    blocks.delete();
    for (int f = 0; f < SEGMENT_FLITS; f++) begin
      for (int j = 0; j < 8; j++) stream[8 * f + j] = seg[f][8 * j +: 8];
    end
    header = {stream[3], stream[2], stream[1], stream[0]};
    format = header[HDR_FORMAT_BIT];
    count = int'(header[HDR_BLOCKS_LSB +: 5]);

    position = 4;
    for (int k = 0; k < count; k++) begin
      if (format == FORMAT_FP8) length = 33;
      else if (position + 4 <= SEGMENT_BYTES)
        length = sparse_length({stream[position + 3], stream[position + 2], stream[position + 1], stream[position]});
      else length = SEGMENT_BYTES;
      if (position + length > SEGMENT_BYTES) break;

      foreach (block.bytes[j]) block.bytes[j] = (j < length) ? stream[position + j] : 8'h00;
      block.length = length;
      block.index = int'(header[HDR_FIRST_LSB +: 10]) + 4 * k;
      blocks.push_back(block);
      position = position + length;
    end
    return blocks.size();
  endfunction

  // Blocks of a chunk that go to one channel, in window order. Chunk block n
  // has window index base + n, and blocks at index 512 or more are left out.
  function automatic int channel_blocks(input block_t chunk[$], input int base, input logic format, input int channel,
                                        output coded_block_t blocks[$]);
    blocks.delete();
    for (int n = 0; n < chunk.size(); n++) begin
      if (block_in_window(base + n) && (base + n) % 4 == channel) blocks.push_back(code_block(chunk[n], format, base + n));
    end
    return blocks.size();
  endfunction

  // Window, banks and local words

  function automatic bit block_in_window(input int block);
    return block >= 0 && block < WINDOW_BLOCKS;
  endfunction

  function automatic landing_t landing_place(input int block, input int row, input logic [7:0] xbar);
    landing_t place;
    place.pair = xbar[2 * (block % 4) +: 2];
    place.bank = 3'(2 * place.pair + row % 2);
    place.address = 8'(2 * (block / 4) + row / 2);
    return place;
  endfunction

  function automatic int window_row(input int block, input int row);
    return 4 * block + row;
  endfunction

  function automatic int word_block(input int word);
    return word / 2;
  endfunction

  // Row of the block held in the low (half 0) or high (half 1) 128 bits
  function automatic int word_row(input int word, input int half);
    return 2 * (word % 2) + half;
  endfunction

  function automatic int row_word(input int block, input int row);
    return 2 * block + row / 2;
  endfunction

  // Element layout

  function automatic logic [127:0] block_row(input block_t b, input int row);
    logic [127:0] data;
    for (int i = 0; i < 8; i++) data[16 * i +: 16] = b[8 * row + i];
    return data;
  endfunction

  function automatic logic [255:0] block_beat(input block_t b, input int beat);
    logic [255:0] data;
    for (int i = 0; i < 16; i++) data[16 * i +: 16] = b[16 * beat + i];
    return data;
  endfunction

  function automatic block_t beats_block(input logic [255:0] low, input logic [255:0] high);
    block_t b;
    for (int i = 0; i < 16; i++) begin
      b[i] = low[16 * i +: 16];
      b[16 + i] = high[16 * i +: 16];
    end
    return b;
  endfunction

  function automatic coded_block_t code_block(input block_t b, input logic format, input int index);
    coded_block_t block;
    block.length = encode_block(b, format, block.bytes);
    block.index = index;
    return block;
  endfunction

endpackage
