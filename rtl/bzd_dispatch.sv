module bzd_dispatch
  import bzd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // block starts and words from the scanner
  input  logic               start_request,
  output logic               start_grant,
  input  logic               word_valid,
  input  logic [63:0]        word_data,
  input  logic               word_last,
  input  logic [6:0]         word_bits,
  input  logic               word_oversize,
  input  logic               word_mark,
  input  logic [14:0]        word_mark_offset,
  input  logic               word_mark_rand,
  input  logic               word_mark_ptr,
  output logic [SEQ_W-1:0]   next_seq,

  // reorder window
  input  logic               final_accepted,
  input  logic [3:0]         final_slot,
  input  logic [WINDOW-1:0]  combine_busy,
  output logic               window_hold,
  output logic               window_empty,

  // lane load ports
  input  logic [LANES-1:0]   lane_load_ready,
  output logic [LANES-1:0]   load_valid,
  output logic [63:0]        load_data,
  output logic               load_last,
  output logic [6:0]         load_bits,
  output logic               load_oversize,
  output logic [SEQ_W-1:0]   load_seq,
  output logic               load_mark,
  output logic [14:0]        load_mark_offset,
  output logic               load_mark_rand,
  output logic               load_mark_ptr
);

  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;

  // load_ready arrives through a flop, and a lane just loaded is skipped until it has shown it low
  logic [LANES-1:0] ready_q;
  logic [LANES-1:0] waiting;
  logic [LANES-1:0] free;

  assign free = ready_q & ~waiting;

  // free lanes in rotation after the last one loaded
  logic [LANE_W-1:0] last_lane;
  logic [LANE_W-1:0] chosen;
  logic              any_free;

  always_comb begin
    chosen = last_lane;
    any_free = 1'b0;
    for (int step = LANES; step >= 1; step--) begin
      if (free[(int'(last_lane) + step) % LANES]) begin
        chosen = LANE_W'((int'(last_lane) + step) % LANES);
        any_free = 1'b1;
      end
    end
  end

  // block s waits for block s - 16 to be accepted and combined
  logic [WINDOW-1:0] outstanding;
  logic [3:0]        slot;
  logic              window_open;

  assign slot = next_seq[3:0];
  assign window_open = !outstanding[slot] && !combine_busy[slot];
  assign start_grant = start_request && any_free && window_open;
  assign window_hold = start_request && !window_open;
  assign window_empty = outstanding == '0;

  logic [LANE_W-1:0] current_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      waiting <= '0;
      last_lane <= LANE_W'(LANES - 1);
      current_lane <= '0;
      next_seq <= '0;
      outstanding <= '0;
      load_valid <= '0;
    end else begin
      ready_q <= lane_load_ready;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!ready_q[lane]) begin
          waiting[lane] <= 1'b0;
        end
        load_valid[lane] <= word_valid && current_lane == LANE_W'(lane);
      end
      if (final_accepted) begin
        outstanding[final_slot] <= 1'b0;
      end
      if (start_grant) begin
        waiting[chosen] <= 1'b1;
        last_lane <= chosen;
        current_lane <= chosen;
        next_seq <= next_seq + 1'b1;
        outstanding[slot] <= 1'b1;
      end
    end
  end

  // shared load word, held between words
  logic word_clk;

  bzd_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (word_valid || start_grant),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (start_grant) begin
      load_seq <= next_seq;
    end
    if (word_valid) begin
      load_data <= word_data;
      load_last <= word_last;
      load_bits <= word_bits;
      load_oversize <= word_oversize;
      load_mark <= word_mark;
      load_mark_offset <= word_mark_offset;
      load_mark_rand <= word_mark_rand;
      load_mark_ptr <= word_mark_ptr;
    end
  end

endmodule
