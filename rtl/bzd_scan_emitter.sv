module bzd_scan_emitter
  import bzd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // word pair at the emitter, raw ingress byte order
  input  logic        advance,
  input  logic [3:0]  pair_index,
  input  logic [63:0] low_word,
  input  logic [63:0] high_word,
  output logic        pair_done,
  output logic        busy,

  // boundary events and marks from the sequencer
  input  logic        event_empty,
  input  logic [26:0] event_head,
  output logic        event_pop,
  input  logic        mark_empty,
  input  logic [19:0] mark_head,
  output logic        mark_pop,

  // block start and load words, to the dispatcher
  output logic        start_request,
  input  logic        start_grant,
  output logic        load_valid,
  output logic [63:0] load_data,
  output logic        load_last,
  output logic [6:0]  load_bits,
  output logic        load_oversize,
  output logic        load_mark,
  output logic [14:0] load_mark_offset,
  output logic        load_mark_rand,
  output logic        load_mark_ptr,

  // stream results, to the CRC combine
  input  logic [15:0] next_seq,
  output logic        stream_push,
  output logic [49:0] stream_data,
  input  logic        stream_full
);

  typedef enum logic [1:0] {
    IDLE,
    BLOCK,
    CUT
  } mode_t;

  localparam logic [1:0] NEXT_NONE = 2'd0;
  localparam logic [1:0] NEXT_START = 2'd1;
  localparam logic [1:0] CODE_END = 2'd0;

  // event fields
  logic       head_has_end;
  logic [3:0] head_end_word;
  logic [6:0] head_end_bits;
  logic [1:0] head_next_kind;
  logic [3:0] head_next_word;
  logic [5:0] head_next_bit;
  logic       head_stream;
  logic [1:0] head_code;

  assign head_has_end = event_head[26];
  assign head_end_word = event_head[25:22];
  assign head_end_bits = event_head[21:15];
  assign head_next_kind = event_head[14:13];
  assign head_next_word = event_head[12:9];
  assign head_next_bit = event_head[8:3];
  assign head_stream = event_head[2];
  assign head_code = event_head[1:0];

  mode_t      mode;
  logic [5:0] shift;
  logic [8:0] count;
  logic       emitted;
  logic [2:0] tag;
  logic       pending;
  logic       pending_start;
  logic [3:0] pending_word;
  logic [5:0] pending_bit;

  // pair in stream order, shifted so that the wanted bit lands on bit 0
  logic [127:0] pair_bits;
  logic [127:0] shifted;
  logic [5:0]   select_shift;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      pair_bits[i] = low_word[8 * (i / 8) + 7 - i % 8];
      pair_bits[64 + i] = high_word[8 * (i / 8) + 7 - i % 8];
    end
  end

  assign select_shift = (mode == BLOCK) ? shift : pending_bit;
  assign shifted = pair_bits >> select_shift;

  logic [31:0] stored_crc;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      stored_crc[31 - i] = shifted[i];
    end
  end

  // actions at this pair
  logic last_here;
  logic cut_here;
  logic act_emit;
  logic act_cut;
  logic act_pending;
  logic act_pop;
  logic stream_needed;
  logic emit_ok;
  logic cut_ok;
  logic pop_ok;
  logic crc_ok;
  logic start_ok;

  assign last_here = !event_empty && head_has_end && head_end_word == pair_index;
  assign cut_here = !last_here && count == 9'(LOAD_WORDS_MAX - 1);
  assign stream_needed = head_stream && head_next_kind == NEXT_NONE;

  assign act_emit = mode == BLOCK && !emitted;
  assign act_cut = mode == CUT && !event_empty;
  assign act_pending = mode == IDLE && pending && pending_word == pair_index;
  assign act_pop = mode == IDLE && !pending && !event_empty;

  assign emit_ok = act_emit && !(last_here && stream_needed && stream_full);
  assign cut_ok = act_cut && !(stream_needed && stream_full);
  assign pop_ok = act_pop && !(stream_needed && stream_full);
  assign crc_ok = act_pending && !pending_start && !stream_full;
  assign start_ok = act_pending && pending_start && start_grant;

  assign start_request = act_pending && pending_start;
  assign pair_done = !(act_emit || act_cut || act_pending || act_pop) || (emit_ok && !last_here);
  assign busy = mode != IDLE || pending;
  assign event_pop = (emit_ok && last_here) || cut_ok || pop_ok;

  // marks ride on any word of their block, one to a word
  logic [2:0] mark_tag;
  logic [2:0] mark_age;
  logic       mark_attach;
  logic       mark_stale;

  assign mark_tag = mark_head[19:17];
  assign mark_age = tag - mark_tag;
  assign mark_attach = emit_ok && !mark_empty && mark_tag == tag;
  assign mark_stale = !mark_empty && mark_age != 3'd0 && !mark_age[2];
  assign mark_pop = mark_attach || mark_stale;

  // load word
  assign load_valid = emit_ok;
  assign load_data = shifted[63:0];
  assign load_last = last_here || cut_here;
  assign load_bits = last_here ? head_end_bits : 7'd64;
  assign load_oversize = cut_here;
  assign load_mark = mark_attach;
  assign load_mark_offset = mark_head[14:0];
  assign load_mark_rand = mark_head[15];
  assign load_mark_ptr = mark_head[16];

  // stream result: end sequence number, stored CRC, code
  assign stream_push = crc_ok || ((emit_ok && last_here || cut_ok || pop_ok) && stream_needed);
  assign stream_data = crc_ok ? {next_seq, stored_crc, CODE_END} : {next_seq, 32'd0, head_code};

  // state
  logic take_next;

  assign take_next = (emit_ok && last_here) || cut_ok || pop_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= IDLE;
      emitted <= 1'b0;
      tag <= '0;
      pending <= 1'b0;
    end else begin
      if (advance) begin
        emitted <= 1'b0;
      end else if (emit_ok) begin
        emitted <= 1'b1;
      end
      if (emit_ok) begin
        if (last_here) begin
          mode <= IDLE;
        end else if (cut_here) begin
          mode <= CUT;
        end
      end
      if (cut_ok) begin
        mode <= IDLE;
      end
      if (take_next) begin
        pending <= head_next_kind != NEXT_NONE;
      end
      if (crc_ok) begin
        pending <= 1'b0;
      end
      if (start_ok) begin
        pending <= 1'b0;
        mode <= BLOCK;
        emitted <= 1'b0;
        tag <= tag + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      pending_start <= head_next_kind == NEXT_START;
      pending_word <= head_next_word;
      pending_bit <= head_next_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (start_ok) begin
      shift <= pending_bit;
      count <= '0;
    end else if (emit_ok) begin
      count <= count + 9'd1;
    end
  end

endmodule
