module bzd_scan_match (
  input  logic [63:0] prev_word,
  input  logic [63:0] word,
  input  logic [63:0] next_word,
  input  logic        prev_live,
  input  logic [3:0]  word_bytes,
  input  logic [3:0]  next_bytes,
  output logic [63:0] take_block,
  output logic [63:0] take_end,
  output logic [63:0] mark_rand,
  output logic [63:0] mark_ptr,
  output logic [7:0]  first_block,
  output logic [7:0]  first_end,
  output logic [7:0]  header
);

  localparam logic [47:0] BLOCK_MAGIC = 48'h314159265359;
  localparam logic [47:0] END_MAGIC = 48'h177245385090;

  // window in stream order: bits 0 to 63 are the previous word, 64 to 127 this word, 128 to 191 the next,
  // each byte taken most significant bit first
  logic [191:0] bits;
  logic [191:0] live;
  logic [23:0]  bytes_live;
  logic [7:0]   window_byte [24];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      window_byte[b] = prev_word[8*b +: 8];
      window_byte[8 + b] = word[8*b +: 8];
      window_byte[16 + b] = next_word[8*b +: 8];
      bytes_live[b] = prev_live;
      bytes_live[8 + b] = 4'(b) < word_bytes;
      bytes_live[16 + b] = 4'(b) < next_bytes;
    end
    for (int i = 0; i < 192; i++) begin
      bits[i] = window_byte[i / 8][7 - i % 8];
      live[i] = bytes_live[i / 8];
    end
  end

  // stream header at each byte of this word and the next, fully inside the packet
  logic [20:8] header_at;

  always_comb begin
    for (int b = 8; b <= 20; b++) begin
      header_at[b] = window_byte[b] == 8'h42
                   && window_byte[b + 1] == 8'h5A
                   && window_byte[b + 2] == 8'h68
                   && window_byte[b + 3] >= 8'h31
                   && window_byte[b + 3] <= 8'h39
                   && bytes_live[b + 3];
    end
  end

  assign header = header_at[15:8];

  // magics ending at bit m of this word start at window bit m + 17
  logic [63:0] raw_block;
  logic [63:0] raw_end;

  always_comb begin
    for (int m = 0; m < 64; m++) begin
      raw_block[m] = live[m + 17] && live[m + 64];
      raw_end[m] = live[m + 17] && live[m + 64];
      for (int i = 0; i < 48; i++) begin
        raw_block[m] = raw_block[m] && (bits[m + 17 + i] == BLOCK_MAGIC[47 - i]);
        raw_end[m] = raw_end[m] && (bits[m + 17 + i] == END_MAGIC[47 - i]);
      end
    end
  end

  // later block magic: randomised bit and the top 13 bits of the origin pointer, all 24 bits inside the packet
  logic [63:0] randomised;
  logic [63:0] pointer_high;
  logic [63:0] header_inside;

  always_comb begin
    for (int m = 0; m < 64; m++) begin
      randomised[m] = bits[m + 97];
      pointer_high[m] = |bits[m + 98 +: 13];
      header_inside[m] = live[m + 121];
    end
  end

  assign take_block = raw_block & header_inside & ~randomised & ~pointer_high;
  assign mark_rand = raw_block & header_inside & randomised;
  assign mark_ptr = raw_block & header_inside & pointer_high;

  // end-of-stream magic: zero padding after the stream CRC, then the end of the packet or a stream header
  for (genvar m = 0; m < 64; m++) begin : g_end
    localparam int CRC_END = m + 97;
    localparam int BOUNDARY = (CRC_END + 7) / 8 * 8;

    logic padding_zero;

    if (BOUNDARY > CRC_END) begin : g_padding
      assign padding_zero = ~|bits[BOUNDARY - 1:CRC_END];
    end else begin : g_aligned
      assign padding_zero = 1'b1;
    end

    assign take_end[m] = raw_end[m] && live[BOUNDARY - 1] && padding_zero
                      && (!live[BOUNDARY] || header_at[BOUNDARY / 8]);
  end

  // first magic after a header ends on a byte boundary
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      first_block[e] = raw_block[8*e + 7];
      first_end[e] = raw_end[8*e + 7];
    end
  end

endmodule
