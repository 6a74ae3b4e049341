module bzd_scanner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  // ingress
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_valid,
  input  logic        in_last,
  output logic        in_ready,

  // block start and load words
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

  // stream results
  input  logic [15:0] next_seq,
  output logic        stream_push,
  output logic [49:0] stream_data,
  input  logic        stream_full,

  output logic        idle
);

  localparam int FIFO_DEPTH = 3;
  localparam int SLOTS = 6;
  localparam int FLUSH_WORDS = 6;

  // ingress buffer. Its ready is registered without looking at this cycle's pop, so it holds three words.
  logic        fifo_push;
  logic        fifo_pop;
  logic        fifo_empty;
  // verilator lint_off UNUSEDSIGNAL
  // the registered ready keeps the buffer from overflowing, so its full flag is not needed
  logic        fifo_full;
  // verilator lint_on UNUSEDSIGNAL
  logic [72:0] fifo_head;
  logic [1:0]  fifo_count;
  logic        ready_q;

  assign fifo_push = in_valid && ready_q;
  assign in_ready = ready_q;

  bzd_fifo #(
    .WIDTH (73),
    .DEPTH (FIFO_DEPTH)
  ) u_ingress (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fifo_push),
    .push_data ({in_last, in_keep, in_data}),
    .pop       (fifo_pop),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .head      (fifo_head)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      ready_q <= 1'b0;
    end else begin
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop && !fifo_empty);
      ready_q <= enable && (3'(fifo_count) + 3'(fifo_push)) < 3'(FIFO_DEPTH);
    end
  end

  // word pipeline: slot 0 newest, slot 2 under decision, slots 5 and 4 at the emitter
  logic [63:0] slot_data [SLOTS];
  logic        slot_valid [SLOTS];
  logic        slot_first [SLOTS];
  logic        slot_last [SLOTS];
  logic [3:0]  slot_bytes [SLOTS];
  logic [2:0]  flush;
  logic        after_last;
  logic        have_word;
  logic        advance;
  logic        sequencer_done;
  logic        emitter_done;
  logic [3:0]  word_index;

  assign have_word = !fifo_empty || flush != '0;
  assign advance = have_word && sequencer_done && emitter_done;
  assign fifo_pop = advance && flush == '0;

  // bytes kept in the incoming word, and the word with the others cleared
  logic [3:0]  head_bytes;
  logic [63:0] head_data;

  always_comb begin
    head_bytes = '0;
    for (int b = 0; b < 8; b++) begin
      if (fifo_head[64 + b]) begin
        head_bytes = 4'(b + 1);
      end
    end
    for (int b = 0; b < 8; b++) begin
      head_data[8*b +: 8] = fifo_head[64 + b] ? fifo_head[8*b +: 8] : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= '0;
      after_last <= 1'b1;
      word_index <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[s] <= 1'b0;
        slot_first[s] <= 1'b0;
        slot_last[s] <= 1'b0;
        slot_bytes[s] <= '0;
      end
    end else if (advance) begin
      word_index <= word_index + 4'd1;
      for (int s = 1; s < SLOTS; s++) begin
        slot_valid[s] <= slot_valid[s - 1];
        slot_first[s] <= slot_first[s - 1];
        slot_last[s] <= slot_last[s - 1];
        slot_bytes[s] <= slot_bytes[s - 1];
      end
      if (flush != '0) begin
        flush <= flush - 3'd1;
        slot_valid[0] <= 1'b0;
        slot_first[0] <= 1'b0;
        slot_last[0] <= 1'b0;
        slot_bytes[0] <= '0;
      end else begin
        slot_valid[0] <= 1'b1;
        slot_first[0] <= after_last;
        slot_last[0] <= fifo_head[72];
        slot_bytes[0] <= head_bytes;
        after_last <= fifo_head[72];
        if (fifo_head[72]) begin
          flush <= 3'(FLUSH_WORDS);
        end
      end
    end
  end

  // words and matches move only on an advance
  logic advance_clk;

  bzd_clock_gate u_advance_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (advance_clk)
  );

  always_ff @(posedge advance_clk) begin
    slot_data[0] <= (flush != '0) ? 64'd0 : head_data;
    for (int s = 1; s < SLOTS; s++) begin
      slot_data[s] <= slot_data[s - 1];
    end
  end

  // matches of the word in slot 1, kept for it in slot 2
  logic [63:0] match_take_block;
  logic [63:0] match_take_end;
  logic [63:0] match_mark_rand;
  logic [63:0] match_mark_ptr;
  logic [7:0]  match_first_block;
  logic [7:0]  match_first_end;
  logic [7:0]  match_header;
  logic [63:0] take_block;
  logic [63:0] take_end;
  logic [63:0] mark_rand;
  logic [63:0] mark_ptr;
  logic [7:0]  first_block;
  logic [7:0]  first_end;
  logic [7:0]  header;

  bzd_scan_match u_match (
    .prev_word   (slot_data[2]),
    .word        (slot_data[1]),
    .next_word   (slot_data[0]),
    .prev_live   (slot_valid[1] && !slot_first[1]),
    .word_bytes  (slot_valid[1] ? slot_bytes[1] : 4'd0),
    .next_bytes  ((slot_valid[1] && !slot_last[1] && slot_valid[0]) ? slot_bytes[0] : 4'd0),
    .take_block  (match_take_block),
    .take_end    (match_take_end),
    .mark_rand   (match_mark_rand),
    .mark_ptr    (match_mark_ptr),
    .first_block (match_first_block),
    .first_end   (match_first_end),
    .header      (match_header)
  );

  always_ff @(posedge advance_clk) begin
    take_block <= match_take_block;
    take_end <= match_take_end;
    mark_rand <= match_mark_rand;
    mark_ptr <= match_mark_ptr;
    first_block <= match_first_block;
    first_end <= match_first_end;
    header <= match_header;
  end

  // boundary decisions
  logic        event_push;
  logic [26:0] event_data;
  logic        event_full;
  logic        event_empty;
  logic        event_pop;
  logic [26:0] event_head;
  logic        mark_push;
  logic [19:0] mark_data;
  logic        mark_full;
  logic        mark_empty;
  logic        mark_pop;
  logic [19:0] mark_head;
  logic        stream_open;
  logic        emitter_busy;

  bzd_scan_sequencer u_sequencer (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .word_index  (word_index),
    .word_valid  (slot_valid[2]),
    .word_first  (slot_first[2]),
    .word_last   (slot_last[2]),
    .word_bytes  (slot_bytes[2]),
    .take_block  (take_block),
    .take_end    (take_end),
    .mark_rand   (mark_rand),
    .mark_ptr    (mark_ptr),
    .first_block (first_block),
    .first_end   (first_end),
    .header      (header),
    .word_done   (sequencer_done),
    .stream_open (stream_open),
    .event_push  (event_push),
    .event_data  (event_data),
    .event_full  (event_full),
    .mark_push   (mark_push),
    .mark_data   (mark_data),
    .mark_full   (mark_full)
  );

  bzd_fifo #(
    .WIDTH (27),
    .DEPTH (4)
  ) u_events (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (event_push),
    .push_data (event_data),
    .pop       (event_pop),
    .empty     (event_empty),
    .full      (event_full),
    .head      (event_head)
  );

  bzd_fifo #(
    .WIDTH (20),
    .DEPTH (4)
  ) u_marks (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (mark_push),
    .push_data (mark_data),
    .pop       (mark_pop),
    .empty     (mark_empty),
    .full      (mark_full),
    .head      (mark_head)
  );

  // alignment and load words
  bzd_scan_emitter u_emitter (
    .clk              (clk),
    .rst_n            (rst_n),
    .advance          (advance),
    .pair_index       (word_index - 4'd3),
    .low_word         (slot_data[5]),
    .high_word        (slot_data[4]),
    .pair_done        (emitter_done),
    .busy             (emitter_busy),
    .event_empty      (event_empty),
    .event_head       (event_head),
    .event_pop        (event_pop),
    .mark_empty       (mark_empty),
    .mark_head        (mark_head),
    .mark_pop         (mark_pop),
    .start_request    (start_request),
    .start_grant      (start_grant),
    .load_valid       (load_valid),
    .load_data        (load_data),
    .load_last        (load_last),
    .load_bits        (load_bits),
    .load_oversize    (load_oversize),
    .load_mark        (load_mark),
    .load_mark_offset (load_mark_offset),
    .load_mark_rand   (load_mark_rand),
    .load_mark_ptr    (load_mark_ptr),
    .next_seq         (next_seq),
    .stream_push      (stream_push),
    .stream_data      (stream_data),
    .stream_full      (stream_full)
  );

  // words of a paused packet wait in the slots until the next word or the flush moves them on
  logic words_held;

  always_comb begin
    words_held = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      words_held = words_held || slot_valid[s];
    end
  end

  assign idle = fifo_empty && flush == '0 && !words_held && !stream_open && !emitter_busy && event_empty;

endmodule
