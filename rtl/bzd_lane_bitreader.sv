module bzd_lane_bitreader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        start,
  input  logic [15:0] block_bits,
  output logic        read_enable,
  output logic [8:0]  read_word,
  input  logic [63:0] read_data,
  output logic [19:0] window,
  output logic        window_valid,
  output logic [16:0] remaining,
  output logic [15:0] position,
  input  logic        huffman_mode,
  input  logic        huffman_take,
  input  logic [20:1] huffman_length,
  input  logic [4:0]  take_bits,
  input  logic        advance,
  input  logic [4:0]  advance_bits
);

  // stream bit p sits at ring bit p mod 128, in two word slots
  logic         running;
  logic [127:0] ring;
  logic [1:0]   slot_valid;
  logic [6:0]   offset;
  logic         last_half;
  logic         crossed;
  logic [1:0]   slot_ready;
  logic         region_valid;
  logic         window_loaded;
  logic [63:0]  stage;
  logic         stage_clk;
  logic         stage_valid;
  logic         in_flight;
  logic         fill_slot;
  logic         fill;
  logic [39:0]  ahead;
  logic [20:0]  take_decoded;
  logic [20:0]  select;
  logic [19:0]  window_next;
  logic [6:0]   offset_next;
  logic [5:0]   position_low;
  logic [10:0]  position_high;
  logic [5:0]   remaining_low;
  logic [11:0]  remaining_high;

  // a slot left behind is free from the first cycle the offset is past it
  assign crossed = (last_half != offset[6]);
  assign slot_ready[0] = slot_valid[0] && !(crossed && !last_half);
  assign slot_ready[1] = slot_valid[1] && !(crossed && last_half);

  // room for the next window
  assign region_valid = slot_ready[offset[6]] && ((offset[5:0] < 6'd24) || slot_ready[!offset[6]]);
  assign window_valid = running && window_loaded;

  assign ahead = 40'({ring, ring} >> offset);

  // bits taken, one-hot
  always_comb begin
    take_decoded = '0;
    take_decoded[take_bits] = 1'b1;
  end

  always_comb begin
    if (huffman_mode) begin
      select = {huffman_length & {20{huffman_take}}, !huffman_take};
    end else begin
      select = take_decoded;
    end
  end

  // the huffman length arrives late, so only the window and the offset hang on it
  always_comb begin
    window_next = '0;
    offset_next = '0;
    for (int k = 0; k <= 20; k++) begin
      window_next = window_next | ({20{select[k]}} & ahead[k +: 20]);
      offset_next = offset_next | ({7{select[k]}} & (offset + 7'(k)));
    end
  end

  // word fetch and slot fill
  assign fill = stage_valid && !slot_ready[fill_slot];
  assign read_enable = running && !in_flight && (!stage_valid || fill);

  always_ff @(posedge clk) begin
    if (!rst_n || clear || start) begin
      running <= start;
      slot_valid <= '0;
      offset <= '0;
      last_half <= 1'b0;
      window_loaded <= 1'b0;
      stage_valid <= 1'b0;
      in_flight <= 1'b0;
      fill_slot <= 1'b0;
      read_word <= '0;
    end else if (running) begin
      offset <= offset_next;
      last_half <= offset[6];
      window_loaded <= region_valid;
      in_flight <= read_enable;
      if (read_enable) begin
        read_word <= read_word + 9'd1;
      end
      if (crossed) begin
        slot_valid[last_half] <= 1'b0;
      end
      if (fill) begin
        slot_valid[fill_slot] <= 1'b1;
        fill_slot <= !fill_slot;
      end
      if (in_flight) begin
        stage_valid <= 1'b1;
      end else if (fill) begin
        stage_valid <= 1'b0;
      end
    end
  end

  bzd_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (in_flight),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  // the window holds no state of its own and reloads from the ring, so it needs no enable
  always_ff @(posedge clk) begin
    window <= window_next;
  end

  always_ff @(posedge stage_clk) begin
    stage <= read_data;
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        slot_clk;
    logic [63:0] slot_word;

    bzd_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (fill && (fill_slot == 1'(s))),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= stage;
    end

    assign ring[64 * s +: 64] = slot_word;
  end

  // position and bits left, with the upper part picked by the carry to keep the take path short
  assign position_low = {1'b0, position[4:0]} + {1'b0, advance_bits};
  assign position_high = position_low[5] ? position[15:5] + 11'd1 : position[15:5];
  assign remaining_low = {1'b0, remaining[4:0]} - {1'b0, advance_bits};
  assign remaining_high = remaining_low[5] ? remaining[16:5] - 12'd1 : remaining[16:5];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      position <= '0;
      remaining <= '0;
    end else if (start) begin
      position <= '0;
      remaining <= {1'b0, block_bits};
    end else if (advance) begin
      position <= {position_high, position_low[4:0]};
      remaining <= {remaining_high, remaining_low[4:0]};
    end
  end

endmodule
