module bzd_lane_huffman (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         start,
  input  logic [5:0]   selector_count,
  input  logic [122:0] selectors,
  input  logic [15:0]  block_bits,
  input  logic [3:0]   mark_valid,
  input  logic [59:0]  mark_offsets,
  input  logic [3:0]   mark_rand,
  input  logic [3:0]   mark_ptr,
  input  logic [19:0]  window,
  input  logic         window_valid,
  input  logic [16:0]  remaining,
  input  logic [15:0]  position,
  output logic         take,
  output logic [20:1]  length_onehot,
  output logic         advance,
  output logic [4:0]   advance_bits,
  output logic         table_read_enable,
  output logic [7:0]   table_read_address,
  input  logic [63:0]  table_read_data,
  input  logic         table_read_ready,
  input  logic         tables_done,
  output logic         sym_valid,
  input  logic         sym_ready,
  output logic [8:0]   sym_value,
  output logic         sym_eob,
  output logic         done,
  output logic [3:0]   error_code,
  output logic [1:0]   next_reasons,
  output logic         ended_at_mark
);

  localparam int DEPTH = 8;

  typedef enum logic [2:0] {
    IDLE,
    FIRST,
    SECOND,
    RUN,
    SWITCH,
    DRAIN
  } state_t;

  typedef enum logic [1:0] {
    SETUP_IDLE,
    SETUP_READ,
    SETUP_COMPUTE,
    SETUP_READY
  } setup_state_t;

  state_t      state;
  logic [5:0]  group;
  logic [5:0]  group_symbols;
  logic        go;
  logic        room;
  logic        copy;
  logic [5:0]  setup_group;
  logic [2:0]  setup_select;
  logic        setup_launch;

  setup_state_t setup_state;
  logic [1:0]  setup_issue;
  logic        setup_read;
  logic        setup_in_flight;
  logic [1:0]  setup_word;
  logic [4:0]  setup_step;
  logic [19:0] setup_accumulate;
  logic [8:0]  setup_base;
  logic [20:0] setup_limit;
  logic [8:0]  setup_count;
  logic [4:0]  setup_fetch;
  logic [8:0]  setup_fetched;
  logic [7:0]  setup_address;

  logic [8:0]  current_eob_rank;
  logic [8:0]  next_eob_rank;
  logic [4:0]  current_base;
  logic [4:0]  next_base;
  logic [4:0]  next_eob_length;
  logic              current_clk;
  logic [20:1][8:0]  current_delta;
  logic [20:1][20:0] next_limit_wide;
  logic [20:0][8:0]  setup_slots;

  logic [19:0] code;
  logic [20:0] below;

  logic        rank_valid;
  logic [19:0] rank_code;
  logic [20:1] rank_onehot;
  logic [8:0]  rank_code_low;
  logic [8:0]  rank_delta;
  logic [4:0]  rank_length;

  logic        check_valid;
  logic [8:0]  check_rank;
  logic        check_over;
  logic [15:0] check_position;
  logic [4:0]  check_base;
  logic        check_eob;
  logic        check_at_end;
  logic [3:0]  check_at_mark;
  logic        block_failed;
  logic        block_ended;
  logic        kill;
  logic [5:0]  check_word;
  logic [2:0]  check_slot;

  logic        lookup_valid;
  logic [5:0]  lookup_word;
  logic [2:0]  lookup_slot;
  logic [4:0]  lookup_base;
  logic        lookup_eob;

  logic        pick_valid;
  logic [2:0]  pick_slot;
  logic        pick_eob;

  logic [DEPTH-1:0][9:0] fifo;
  logic [2:0]  fifo_head;
  logic [2:0]  fifo_tail;
  logic [3:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;
  logic [9:0]  fifo_out;

  // code value of the window
  always_comb begin
    for (int i = 0; i < 20; i++) begin
      code[19 - i] = window[i];
    end
  end

  // a code has at most L bits when its top L bits are below limit L
  assign below[0] = 1'b0;

  for (genvar L = 1; L <= 20; L++) begin : g_length
    logic [L:0] current_limit;
    logic [L:0] next_limit;
    logic [8:0] next_delta;
    logic [L:0] raw;
    logic       raw_write;
    logic       step_write;
    logic       next_clk;

    assign below[L] = current_limit[L] || (code[19 -: L] < current_limit[L-1:0]);
    assign length_onehot[L] = below[L] && !below[L-1];
    assign next_limit_wide[L] = 21'(next_limit);
    assign raw = (L + 1)'(setup_slots[L-1]);
    assign raw_write = setup_in_flight && (setup_word == 2'((L - 1) / 7));
    assign step_write = (setup_state == SETUP_COMPUTE) && (setup_step == 5'(L));

    always_ff @(posedge current_clk) begin
      current_limit <= next_limit;
      current_delta[L] <= next_delta;
    end

    bzd_clock_gate u_next_gate (
      .clk     (clk),
      .enable  (raw_write || step_write),
      .scan_en (scan_en),
      .gclk    (next_clk)
    );

    always_ff @(posedge next_clk) begin
      if (raw_write) begin
        next_limit <= raw;
      end else begin
        next_limit <= setup_limit[L:0];
        next_delta <= setup_base - {setup_accumulate[7:0], 1'b0};
      end
    end
  end

  // next table setup
  always_comb begin
    for (int j = 0; j < 21; j++) begin
      setup_slots[j] = table_read_data[9 * (j % 7) +: 9];
    end
  end

  assign setup_read = (setup_state == SETUP_READ) && !lookup_valid && table_read_ready && (setup_issue != 2'd3);
  assign setup_address = {next_base, 3'd0} + {6'd0, setup_issue};
  assign setup_fetch = (setup_state == SETUP_COMPUTE) ? setup_step + 5'd1 : 5'd1;
  assign setup_fetched = 9'(next_limit_wide[setup_fetch]);
  assign setup_limit = {setup_accumulate, 1'b0} + {12'd0, setup_count};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      setup_state <= SETUP_IDLE;
      setup_in_flight <= 1'b0;
    end else begin
      setup_in_flight <= setup_read;
      if (setup_read) begin
        setup_issue <= setup_issue + 2'd1;
        setup_word <= setup_issue;
      end
      // each raw count is fetched a cycle before its step
      if (setup_fetch <= 5'd20) begin
        setup_count <= setup_fetched;
      end
      if (setup_in_flight && setup_word == 2'd2) begin
        next_eob_length <= setup_slots[20][4:0];
      end
      case (setup_state)
        SETUP_READ: begin
          if (setup_issue == 2'd3 && !setup_in_flight) begin
            setup_state <= SETUP_COMPUTE;
            setup_step <= 5'd1;
            setup_accumulate <= '0;
            setup_base <= '0;
          end
        end
        SETUP_COMPUTE: begin
          if (setup_step == next_eob_length) begin
            next_eob_rank <= setup_base + setup_count - 9'd1;
          end
          setup_accumulate <= setup_limit[19:0];
          setup_base <= setup_base + setup_count;
          setup_step <= setup_step + 5'd1;
          if (setup_step == 5'd20) begin
            setup_state <= SETUP_READY;
          end
        end
        default: begin
        end
      endcase
      if (setup_launch) begin
        setup_state <= SETUP_READ;
        setup_issue <= '0;
        next_base <= {setup_select, 2'd0} + {2'd0, setup_select};
      end
    end
  end

  // the table in use changes only at a group switch
  bzd_clock_gate u_current_gate (
    .clk     (clk),
    .enable  (copy),
    .scan_en (scan_en),
    .gclk    (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_eob_rank <= next_eob_rank;
    current_base <= next_base;
  end

  // the table after next is read while the current group decodes
  always_comb begin
    case (state)
      IDLE: setup_group = 6'd0;
      FIRST: setup_group = 6'd1;
      default: setup_group = group + 6'd2;
    endcase
  end
  assign setup_select = (setup_group < 6'd41) ? selectors[3 * setup_group +: 3] : 3'd0;

  always_comb begin
    setup_launch = 1'b0;
    copy = 1'b0;
    case (state)
      IDLE: begin
        setup_launch = start;
      end
      FIRST: begin
        copy = (setup_state == SETUP_READY);
        setup_launch = copy;
      end
      SWITCH: begin
        copy = !kill && !rank_valid && !check_valid && (group + 6'd1 != selector_count) && (setup_state == SETUP_READY);
        setup_launch = copy;
      end
      default: begin
      end
    endcase
  end

  // symbol loop
  assign room = (fifo_count <= 4'(DEPTH - 5));
  assign go = (state == RUN) && room && window_valid;
  assign take = go;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= IDLE;
      group <= '0;
      group_symbols <= '0;
      done <= 1'b0;
      error_code <= '0;
      next_reasons <= '0;
      ended_at_mark <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= FIRST;
            group <= '0;
            error_code <= '0;
            next_reasons <= '0;
            ended_at_mark <= 1'b0;
          end
        end
        FIRST: begin
          if (copy) begin
            state <= SECOND;
          end
        end
        SECOND: begin
          if (setup_state == SETUP_READY && tables_done) begin
            state <= RUN;
            group_symbols <= '0;
          end
        end
        RUN: begin
          if (go) begin
            group_symbols <= group_symbols + 6'd1;
            if (group_symbols == 6'd49) begin
              state <= SWITCH;
            end
          end
        end
        SWITCH: begin
          if (!kill && !rank_valid && !check_valid && (group + 6'd1 == selector_count)) begin
            state <= DRAIN;
            error_code <= bzd_pkg::ERR_SELECTORS;
          end else if (copy) begin
            state <= RUN;
            group <= group + 6'd1;
            group_symbols <= '0;
          end
        end
        DRAIN: begin
          if (!lookup_valid && !pick_valid && fifo_count == 4'd0) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (kill) begin
        state <= DRAIN;
        if (block_failed) begin
          error_code <= check_over ? bzd_pkg::ERR_OVERRUN : bzd_pkg::ERR_BOUNDARY;
        end else begin
          next_reasons <= {|(check_at_mark & mark_ptr), |(check_at_mark & mark_rand)};
          ended_at_mark <= !check_at_end;
        end
      end
    end
  end

  // symbol rank
  always_comb begin
    rank_code_low = '0;
    rank_delta = '0;
    rank_length = '0;
    for (int L = 1; L <= 20; L++) begin
      if (rank_onehot[L]) begin
        rank_code_low = rank_code_low | 9'(rank_code >> (20 - L));
        rank_delta = rank_delta | current_delta[L];
        rank_length = rank_length | 5'(L);
      end
    end
  end

  assign advance = rank_valid;
  assign advance_bits = rank_length;

  // end-of-block and errors are taken in symbol order here
  assign check_eob = (check_rank == current_eob_rank);
  assign check_at_end = (check_position == block_bits);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      check_at_mark[k] = mark_valid[k] && (check_position == {1'b0, mark_offsets[15 * k +: 15]});
    end
  end

  assign block_failed = check_valid && (check_over || (check_eob && !check_at_end && (check_at_mark == 4'd0)));
  assign block_ended = check_valid && !check_over && check_eob && (check_at_end || (check_at_mark != 4'd0));
  assign kill = block_failed || block_ended;

  bzd_lane_div7 u_rank_div (
    .rank (check_rank),
    .word (check_word),
    .slot (check_slot)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      rank_valid <= 1'b0;
      check_valid <= 1'b0;
      lookup_valid <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      rank_valid <= go && !kill;
      check_valid <= rank_valid && !kill;
      lookup_valid <= check_valid && !block_failed;
      pick_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    rank_code <= code;
    rank_onehot <= length_onehot;
    check_rank <= rank_code_low + rank_delta;
    check_over <= remaining < {12'd0, rank_length};
    check_position <= position + {11'd0, rank_length};
    check_base <= current_base;
    lookup_word <= check_word;
    lookup_slot <= check_slot;
    lookup_base <= check_base;
    lookup_eob <= check_eob;
    pick_slot <= lookup_slot;
    pick_eob <= lookup_eob;
  end

  // symbol lookup
  assign table_read_enable = lookup_valid || setup_read;
  assign table_read_address = lookup_valid ? ({lookup_base, 3'd3} + {2'd0, lookup_word}) : setup_address;

  // symbol queue
  assign fifo_push = pick_valid;
  assign fifo_pop = sym_valid && sym_ready;
  assign sym_valid = (fifo_count != 4'd0);
  assign fifo_out = fifo[fifo_head];
  assign sym_value = fifo_out[8:0];
  assign sym_eob = sym_valid && fifo_out[9];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_tail <= fifo_tail + 3'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, fifo_push} - {3'd0, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_tail] <= {pick_eob, table_read_data[9 * pick_slot +: 9]};
    end
  end

endmodule
