module bzd_scan_sequencer
  import bzd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // word under decision and its matches
  input  logic        advance,
  input  logic [3:0]  word_index,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [3:0]  word_bytes,
  input  logic [63:0] take_block,
  input  logic [63:0] take_end,
  input  logic [63:0] mark_rand,
  input  logic [63:0] mark_ptr,
  input  logic [7:0]  first_block,
  input  logic [7:0]  first_end,
  input  logic [7:0]  header,
  output logic        word_done,
  output logic        stream_open,

  // boundary events to the emitter
  output logic        event_push,
  output logic [26:0] event_data,
  input  logic        event_full,

  // rejected block magics
  output logic        mark_push,
  output logic [19:0] mark_data,
  input  logic        mark_full
);

  typedef enum logic [2:0] {
    BETWEEN,
    HEADER,
    MAGIC,
    BLOCK,
    DISCARD,
    FINISHED
  } state_t;

  localparam logic [1:0] NEXT_NONE = 2'd0;
  localparam logic [1:0] NEXT_START = 2'd1;
  localparam logic [1:0] NEXT_CRC = 2'd2;
  localparam logic [1:0] CODE_END = 2'd0;
  localparam logic [1:0] CODE_HEADER = 2'd1;
  localparam logic [1:0] CODE_NO_END = 2'd2;

  state_t      state;
  logic [3:0]  place_word;
  logic [2:0]  place_byte;
  logic [5:0]  shift;
  logic [3:0]  start_word;
  logic [9:0]  age;
  logic [2:0]  tag;
  logic [2:0]  marks;
  logic [63:0] live;
  logic        skip_valid;
  logic [5:0]  skip_from;

  // a first word of a packet expects a header at its bit 0
  state_t     current;
  logic [3:0] current_word;
  logic [2:0] current_byte;

  always_comb begin
    current = state;
    current_word = place_word;
    current_byte = place_byte;
    if (state == BETWEEN && word_valid && word_first) begin
      current = HEADER;
      current_word = word_index;
      current_byte = 3'd0;
    end
  end

  logic here;

  assign here = current_word == word_index;

  // earliest live candidate, registered before it is acted on
  logic [63:0] candidates;
  logic [63:0] reached;
  logic [63:0] earliest;
  logic [5:0]  earliest_index;
  logic        any_candidate;
  logic        pick_valid;
  logic [5:0]  found;
  logic        found_block;
  logic        found_end;
  logic        found_rand;
  logic        found_ptr;

  assign candidates = (take_block | take_end | mark_rand | mark_ptr) & live;
  assign any_candidate = |candidates;

  always_comb begin
    reached = candidates;
    for (int step = 0; step < 6; step++) begin
      reached = reached | (reached << (1 << step));
    end
    earliest = candidates & ~(reached << 1);
  end

  for (genvar b = 0; b < 6; b++) begin : g_index
    logic [63:0] select;

    for (genvar i = 0; i < 64; i++) begin : g_bit
      assign select[i] = 1'((i >> b) & 1);
    end

    assign earliest_index[b] = |(earliest & select);
  end

  always_ff @(posedge clk) begin
    found <= earliest_index;
    found_block <= |(earliest & take_block);
    found_end <= |(earliest & take_end);
    found_rand <= |(earliest & mark_rand);
    found_ptr <= |(earliest & mark_ptr);
  end

  // end bit of the magic acted on
  logic [5:0] position;

  assign position = (current == MAGIC) ? {current_byte, 3'b111} : found;

  // the block being loaded ends at the magic start, or at the packet end
  logic [17:0] magic_offset;
  logic [17:0] packet_offset;
  logic [7:0]  magic_distance;
  logic [7:0]  packet_distance;
  logic [3:0]  magic_end_word;
  logic [3:0]  packet_end_word;
  logic        magic_empty;
  logic        packet_empty;

  assign magic_offset = {2'b0, age, 6'b0} + 18'(position) - 18'd111 - 18'(shift);
  assign packet_offset = {2'b0, age, 6'b0} - 18'd64 + 18'({word_bytes, 3'b000}) - 18'(shift);
  assign magic_distance = 8'(position) - 8'd48 - 8'(shift);
  assign packet_distance = 8'({word_bytes, 3'b000}) - 8'd1 - 8'(shift);
  assign magic_empty = magic_offset == '0;
  assign packet_empty = packet_offset == '0;
  assign magic_end_word = magic_empty ? start_word
                        : word_index + {{2{magic_distance[7]}}, magic_distance[7:6]};
  assign packet_end_word = packet_empty ? start_word
                         : word_index + {{2{packet_distance[7]}}, packet_distance[7:6]};

  logic [6:0] magic_end_bits;
  logic [6:0] packet_end_bits;

  assign magic_end_bits = magic_empty ? 7'd0 : 7'(magic_distance[5:0]) + 7'd1;
  assign packet_end_bits = packet_empty ? 7'd0 : 7'(packet_distance[5:0]) + 7'd1;

  // a picked magic's offsets are registered before it is acted on
  logic        pick_early;
  logic        offset_inside;
  logic [14:0] offset_bits;
  logic [3:0]  take_end_word;
  logic [6:0]  take_end_bits;

  always_ff @(posedge clk) begin
    offset_inside <= magic_offset < 18'(LOAD_BITS_MAX);
    offset_bits <= magic_offset[14:0];
    take_end_word <= magic_end_word;
    take_end_bits <= magic_end_bits;
  end

  // first bit after the magic, and the byte after the stream CRC and its padding
  logic [3:0] after_word;
  logic [5:0] after_bit;
  logic [6:0] crc_end;
  logic [3:0] padded;

  assign after_word = word_index + 4'(position == 6'd63);
  assign after_bit = position + 6'd1;
  assign crc_end = 7'(position) + 7'd33;
  assign padded = 4'((crc_end + 7'd7) >> 3);

  // candidates left in this word once a magic is taken or marked
  logic [63:0] live_after_take;
  logic [63:0] live_after_mark;

  assign live_after_take = live & ({64{1'b1}} << (7'(position) + 7'd48));
  assign live_after_mark = live & ~(64'd1 << position);

  // actions
  logic act_header_found;
  logic act_header_clean;
  logic act_header_error;
  logic act_first_block;
  logic act_first_end;
  logic act_first_error;
  logic act_block_take;
  logic act_end_take;
  logic act_mark;
  logic act_packet_end;
  logic act_discard_end;
  logic act_wait;
  logic event_wanted;
  logic mark_wanted;

  always_comb begin
    act_header_found = 1'b0;
    act_header_clean = 1'b0;
    act_header_error = 1'b0;
    act_first_block = 1'b0;
    act_first_end = 1'b0;
    act_first_error = 1'b0;
    act_block_take = 1'b0;
    act_end_take = 1'b0;
    act_mark = 1'b0;
    act_packet_end = 1'b0;
    act_discard_end = 1'b0;
    act_wait = 1'b0;
    case (current)
      HEADER: begin
        if (here && header[current_byte]) begin
          act_header_found = 1'b1;
        end else if (word_last && (!here || 4'(current_byte) >= word_bytes)) begin
          act_header_clean = 1'b1;
        end else if (here) begin
          act_header_error = 1'b1;
        end
      end
      MAGIC: begin
        if (here && first_block[current_byte]) begin
          act_first_block = 1'b1;
        end else if (here && first_end[current_byte]) begin
          act_first_end = 1'b1;
        end else if (here || word_last) begin
          act_first_error = 1'b1;
        end
      end
      BLOCK: begin
        if (any_candidate) begin
          act_block_take = pick_valid && found_block;
          act_end_take = pick_valid && found_end;
          act_mark = pick_valid && !found_block && !found_end;
          act_wait = !pick_valid;
        end else if (word_last) begin
          act_packet_end = 1'b1;
        end
      end
      DISCARD: begin
        act_discard_end = word_last;
      end
      default: begin
      end
    endcase
  end

  assign event_wanted = act_header_error | act_first_block | act_first_end | act_first_error
                      | act_block_take | act_end_take | act_packet_end;
  assign mark_wanted = act_mark && marks < 3'(MARKS) && offset_inside;

  logic stall;
  logic acting;

  assign stall = event_wanted && event_full;
  assign acting = event_wanted | act_header_found | act_header_clean | act_mark | act_discard_end | act_wait;
  assign word_done = !acting;
  assign event_push = event_wanted && !event_full;
  assign mark_push = mark_wanted && !mark_full;
  assign mark_data = {tag, found_ptr, found_rand, offset_bits};
  assign stream_open = state != BETWEEN && state != FINISHED;

  // event fields: has_end, end_word, end_bits, next_kind, next_word, next_bit, stream, code
  always_comb begin
    event_data = '0;
    if (act_block_take || act_end_take) begin
      event_data[26] = 1'b1;
      event_data[25:22] = take_end_word;
      event_data[21:15] = take_end_bits;
    end else if (act_packet_end) begin
      event_data[26] = 1'b1;
      event_data[25:22] = packet_end_word;
      event_data[21:15] = packet_end_bits;
    end
    event_data[12:9] = after_word;
    event_data[8:3] = after_bit;
    if (act_first_block || act_block_take) begin
      event_data[14:13] = NEXT_START;
    end else if (act_first_end || act_end_take) begin
      event_data[14:13] = NEXT_CRC;
      event_data[2] = 1'b1;
      event_data[1:0] = CODE_END;
    end else begin
      event_data[14:13] = NEXT_NONE;
      event_data[2] = 1'b1;
      event_data[1:0] = act_packet_end ? CODE_NO_END : CODE_HEADER;
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BETWEEN;
      place_word <= '0;
      place_byte <= '0;
      tag <= '0;
      marks <= '0;
      skip_valid <= 1'b0;
    end else if (!stall) begin
      if (act_header_found) begin
        state <= MAGIC;
        place_word <= word_index + 4'd1 + 4'(current_byte == 3'd7);
        place_byte <= current_byte + 3'd1;
      end
      if (act_header_clean || act_discard_end || act_packet_end) begin
        state <= FINISHED;
      end
      if (act_header_error || act_first_error) begin
        if (word_last) begin
          state <= FINISHED;
        end else begin
          state <= DISCARD;
        end
      end
      if (advance && state == FINISHED) begin
        state <= BETWEEN;
      end
      if (act_first_end) begin
        state <= HEADER;
        place_word <= word_index + 4'(current_byte >= 3'd3);
        place_byte <= current_byte + 3'd5;
      end
      if (act_end_take) begin
        state <= HEADER;
        place_word <= word_index + 4'(padded[3]);
        place_byte <= padded[2:0];
      end
      if (act_first_block || act_block_take) begin
        state <= BLOCK;
        tag <= tag + 3'd1;
        marks <= '0;
      end
      if (mark_wanted) begin
        marks <= marks + 3'd1;
      end
      if (advance) begin
        skip_valid <= 1'b0;
      end else if ((act_first_block || act_block_take) && position >= 6'd16) begin
        skip_valid <= 1'b1;
      end
    end else if (advance) begin
      skip_valid <= 1'b0;
    end
  end

  // block start, its shift and its age in words
  always_ff @(posedge clk) begin
    if (!stall && (act_first_block || act_block_take)) begin
      shift <= after_bit;
      start_word <= after_word;
      skip_from <= position - 6'd16;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= '0;
    end else if (!stall && (act_first_block || act_block_take)) begin
      age <= (position == 6'd63) ? 10'd0 : 10'd1;
    end else if (advance && age != '1) begin
      age <= age + 10'd1;
    end
  end

  // live candidates of the word under decision. A pick is acted on two cycles after they settle.
  logic live_change;

  assign live_change = !stall && (act_first_block || act_block_take || act_mark);

  always_ff @(posedge clk) begin
    if (advance) begin
      live <= skip_valid ? ({64{1'b1}} << skip_from) : {64{1'b1}};
    end else if (live_change) begin
      live <= act_mark ? live_after_mark : live_after_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_early <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      pick_early <= !advance && !live_change;
      pick_valid <= pick_early && !advance && !live_change;
    end
  end

endmodule
