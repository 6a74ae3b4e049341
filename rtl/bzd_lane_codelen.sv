module bzd_lane_codelen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [2:0]  groups,
  input  logic [8:0]  alpha_size,
  input  logic [19:0] window,
  input  logic        window_valid,
  input  logic [16:0] remaining,
  output logic [4:0]  take_bits,
  output logic        length_valid,
  output logic [4:0]  length,
  output logic        length_last,
  output logic [2:0]  length_table,
  input  logic        length_ready,
  output logic        done,
  output logic        error,
  output logic [3:0]  error_code
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    LENGTHS,
    CHECK,
    FINISHED
  } state_t;

  localparam int PAIRS = 10;

  state_t      state;
  logic [4:0]  current;
  logic [8:0]  symbol;
  logic [2:0]  table_index;
  logic        step;
  logic        last;
  logic        checked;

  logic [PAIRS-1:0] more;
  logic [PAIRS-1:0] down;
  logic [3:0]       stop;
  logic             stop_found;
  logic [PAIRS:0][3:0] downs;
  logic             check_valid;
  logic             check_lengths;
  logic [19:0]      check_window;
  logic [4:0]       check_current;
  logic [16:0]      check_remaining;
  logic [4:0]       check_width;
  logic [PAIRS-1:0] check_down;
  logic [PAIRS-1:0] check_more;
  logic [3:0]       check_stop;
  logic [PAIRS:0][3:0] check_downs;
  logic             check_overrun;
  logic [5:0]       value [PAIRS];
  logic [PAIRS-1:0] out_of_range;
  logic [PAIRS-1:0] bad;
  logic [PAIRS-1:0] first_bad;
  logic [PAIRS-1:0] short_before;
  logic             bad_found;
  logic             bad_overrun;
  logic [4:0]       width;
  logic [4:0]       final_value;

  logic [8:0]  last_symbol;
  logic        kraft_pending;
  logic [20:0] kraft_weight;
  logic [10:0] kraft_low;
  logic [11:0] kraft_high;
  logic        kraft_carry;
  logic [11:0] kraft_low_next;
  logic        kraft_over;

  // length steps, a continue bit then a direction bit (1 is down)
  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      more[j] = window[2 * j];
      down[j] = window[2 * j + 1];
    end
    stop = 4'(PAIRS);
    stop_found = 1'b0;
    for (int j = PAIRS - 1; j >= 0; j--) begin
      if (!more[j]) begin
        stop = 4'(j);
        stop_found = 1'b1;
      end
    end
  end

  // the bits taken depend on the stop position alone, and a bad step ends decoding anyway
  always_comb begin
    if (state == START) begin
      width = 5'd5;
    end else if (stop_found) begin
      width = {stop, 1'b1};
    end else begin
      width = 5'(2 * PAIRS);
    end
  end

  // downs before each pair
  function automatic logic [PAIRS:0][3:0] downs_before(input logic [PAIRS-1:0] steps_down);
    logic [PAIRS-1:0][3:0] span_one;
    logic [PAIRS-1:0][3:0] span_two;
    logic [PAIRS-1:0][3:0] span_four;
    logic [PAIRS-1:0][3:0] span_eight;
    for (int j = 0; j < PAIRS; j++) begin
      span_one[j] = {3'd0, steps_down[j]};
    end
    for (int j = 0; j < PAIRS; j++) begin
      span_two[j] = (j >= 1) ? span_one[j] + span_one[j - 1] : span_one[j];
    end
    for (int j = 0; j < PAIRS; j++) begin
      span_four[j] = (j >= 2) ? span_two[j] + span_two[j - 2] : span_two[j];
    end
    for (int j = 0; j < PAIRS; j++) begin
      span_eight[j] = (j >= 4) ? span_four[j] + span_four[j - 4] : span_four[j];
    end
    downs_before[0] = '0;
    for (int j = 1; j <= PAIRS; j++) begin
      downs_before[j] = (j >= 9) ? span_eight[j - 1] + span_eight[j - 9] : span_eight[j - 1];
    end
  endfunction

  always_comb begin
    downs = downs_before(down);
    final_value = 5'({1'b0, current} + {2'd0, stop} - {1'b0, downs[stop], 1'b0});
  end

  // range and overrun checks run a cycle behind on a copy of the step
  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      check_down[j] = check_window[2 * j + 1];
      check_more[j] = check_window[2 * j];
    end
    check_stop = 4'(PAIRS);
    for (int j = PAIRS - 1; j >= 0; j--) begin
      if (!check_more[j]) begin
        check_stop = 4'(j);
      end
    end
    check_downs = downs_before(check_down);
    for (int j = 0; j < PAIRS; j++) begin
      value[j] = {1'b0, check_current} + 6'(j) - {1'b0, check_downs[j], 1'b0};
      out_of_range[j] = value[j][5] || (value[j] == 6'd0) || (value[j] > 6'd20);
      bad[j] = out_of_range[j] && (j <= 32'(check_stop));
      short_before[j] = check_remaining < 17'(2 * j);
    end
    first_bad = bad & ~(bad - 1'b1);
    bad_found = check_lengths && (|bad);
    bad_overrun = |(first_bad & short_before);
    check_overrun = check_remaining < {12'd0, check_width};
  end

  assign step = window_valid && ((state == START) || (state == LENGTHS && length_ready));
  assign take_bits = step ? width : 5'd0;
  assign last = (symbol == last_symbol);
  assign kraft_low_next = {1'b0, kraft_low} + {1'b0, kraft_weight[10:0]};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= IDLE;
      done <= 1'b0;
      error <= 1'b0;
      error_code <= '0;
      current <= '0;
      symbol <= '0;
      table_index <= '0;
      length_valid <= 1'b0;
      checked <= 1'b0;
      kraft_pending <= 1'b0;
      kraft_low <= '0;
      kraft_high <= '0;
      kraft_carry <= 1'b0;
      kraft_over <= 1'b0;
    end else begin
      done <= 1'b0;
      error <= 1'b0;
      length_valid <= 1'b0;
      // table completeness, with the carry between halves registered
      kraft_pending <= length_valid;
      if (kraft_pending && !kraft_over) begin
        kraft_low <= kraft_low_next[10:0];
        kraft_carry <= kraft_low_next[11];
        kraft_high <= kraft_high + {2'd0, kraft_weight[20:11]} + {11'd0, kraft_carry};
      end else begin
        kraft_carry <= 1'b0;
        kraft_high <= kraft_high + {11'd0, kraft_carry};
      end
      if (kraft_high > 12'h200 || (kraft_high == 12'h200 && kraft_low != 11'd0)) begin
        kraft_over <= 1'b1;
      end

      if (start) begin
        state <= START;
        table_index <= '0;
        last_symbol <= alpha_size - 9'd1;
      end else begin
        case (state)
          START: begin
            if (step) begin
              current <= {window[0], window[1], window[2], window[3], window[4]};
              symbol <= '0;
              kraft_low <= '0;
              kraft_high <= '0;
              kraft_carry <= 1'b0;
              kraft_over <= 1'b0;
              state <= LENGTHS;
            end
          end
          LENGTHS: begin
            if (step) begin
              current <= final_value;
              if (stop_found) begin
                length_valid <= 1'b1;
                length <= final_value;
                length_last <= last;
                length_table <= table_index;
                symbol <= symbol + 9'd1;
                if (last) begin
                  state <= CHECK;
                end
              end
            end
          end
          CHECK: begin
            if (!kraft_pending && !kraft_carry && !length_valid && !check_valid && !checked) begin
              checked <= 1'b1;
            end else if (checked) begin
              checked <= 1'b0;
              if (kraft_over || kraft_high != 12'h200 || kraft_low != 11'd0) begin
                state <= FINISHED;
                error <= 1'b1;
                error_code <= bzd_pkg::ERR_CODE_SHAPE;
              end else if (table_index + 3'd1 == groups) begin
                state <= FINISHED;
                done <= 1'b1;
              end else begin
                table_index <= table_index + 3'd1;
                state <= START;
              end
            end
          end
          default: begin
          end
        endcase
      end

      // a failed check ends decoding whatever the step after it did
      if (check_valid && (bad_found || check_overrun)) begin
        state <= FINISHED;
        error <= 1'b1;
        done <= 1'b0;
        error_code <= (bad_found && !bad_overrun) ? bzd_pkg::ERR_CODE_LENGTH : bzd_pkg::ERR_OVERRUN;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || start) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= step && !(check_valid && (bad_found || check_overrun));
    end
    check_lengths <= (state == LENGTHS);
    check_window <= window;
    check_current <= current;
    check_remaining <= remaining;
    check_width <= width;
  end

  always_ff @(posedge clk) begin
    if (length_valid) begin
      kraft_weight <= 21'd1 << (5'd20 - length);
    end
  end

endmodule
