module bzd_lane_mtf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hdr_valid,
  input  logic [255:0] hdr_used,
  input  logic         sym_valid,
  output logic         sym_ready,
  input  logic [8:0]   sym_value,
  input  logic         sym_eob,
  // the lane's signal list fixes this name, which is also a C library call
  /* verilator lint_off SYMRSVDWORD */
  input  logic         abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic         count_busy,
  output logic         mtf_done,
  output logic [11:0]  mtf_nblock,
  output logic [3:0]   mtf_error,
  output logic         count_valid,
  output logic [7:0]   count_byte,
  output logic [11:0]  count_increment,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [63:0]  mem_wdata
);

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    DECODE,
    FLUSH,
    DRAIN,
    FAILED
  } state_t;

  typedef enum logic [1:0] {
    RUN_A,
    RUN_B,
    MOVE,
    FINISH
  } kind_t;

  // both kept in binary, since synthesis would recode them one-hot under the
  // same names and the comparison with the RTL pairs registers by name
  (* fsm_encoding = "none" *)
  state_t state;
  state_t state_next;

  logic        accept;
  logic        step_valid;
  (* fsm_encoding = "none" *)
  kind_t       step_kind;
  logic        step_run;
  logic        step_move;
  logic        step_finish;

  logic [11:0] run_length;
  logic [11:0] run_weight;
  logic [11:0] remaining;
  logic [11:0] run_increment;
  logic        run_over;
  logic        move_over;
  logic        over;
  logic        failing;
  logic        drained;
  logic        ready_next;

  logic        insert;
  logic [7:0]  insert_value;
  logic        init_busy;
  logic [7:0]  front;
  logic [7:0]  selected;

  logic        pack_clear;
  logic        push;
  logic        room;
  logic        flushed;

  assign accept = sym_valid & sym_ready;

  // symbol stage
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_eob) begin
      step_kind <= FINISH;
    end else if (sym_value == 9'd0) begin
      step_kind <= RUN_A;
    end else if (sym_value == 9'd1) begin
      step_kind <= RUN_B;
    end else begin
      step_kind <= MOVE;
    end
  end

  assign step_run = step_valid & (state == DECODE) & ((step_kind == RUN_A) | (step_kind == RUN_B));
  assign step_move = step_valid & (state == DECODE) & (step_kind == MOVE);
  assign step_finish = step_valid & (state == DECODE) & (step_kind == FINISH);

  // list of byte values in use
  bzd_lane_mtf_init u_init (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (hdr_valid),
    .used_in      (hdr_used),
    .abort        (abort),
    .insert       (insert),
    .insert_value (insert_value),
    .busy         (init_busy)
  );

  // symbol value v names list position v-1, and 256 wraps to position 255
  bzd_lane_mtf_list u_list (
    .clk           (clk),
    .scan_en       (scan_en),
    .next_position (sym_value[7:0] - 8'd1),
    .step          (step_move),
    .insert        (insert),
    .insert_value  (insert_value),
    .front         (front),
    .selected      (selected)
  );

  // zero runs and the block length limit
  assign run_increment = (step_kind == RUN_B) ? {run_weight[10:0], 1'b0} : run_weight;

  // the weight reaches bit 11 only after a run of 2,047, so any further run symbol passes the limit
  assign run_over = run_weight[11] | (run_increment > remaining);
  assign move_over = remaining == 12'd0;
  assign over = (step_run & run_over) | (step_move & move_over);

  always_ff @(posedge clk) begin
    if (!rst_n || hdr_valid) begin
      run_length <= 12'd0;
      run_weight <= 12'd1;
      remaining <= 12'(bzd_pkg::BLOCK_BYTES_MAX);
    end else if (step_run) begin
      run_length <= run_length + run_increment;
      run_weight <= {run_weight[10:0], 1'b0};
      remaining <= remaining - run_increment;
    end else if (step_move) begin
      run_length <= 12'd0;
      run_weight <= 12'd1;
      remaining <= remaining - 12'd1;
    end
  end

  // output bytes and counts
  assign pack_clear = hdr_valid | abort;
  assign push = (step_move & !move_over) | step_finish;

  bzd_lane_mtf_pack u_pack (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (pack_clear),
    .push            (push),
    .push_run_byte   (front),
    .push_run_length (run_length),
    .push_move_byte  (selected),
    .push_has_move   (step_move),
    .push_end        (step_finish),
    .room            (room),
    .flushed         (flushed),
    .count_valid     (count_valid),
    .count_byte      (count_byte),
    .count_increment (count_increment),
    .mem_we          (mem_we),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata)
  );

  // control
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
      end
      INIT: begin
        if (!init_busy) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (over) begin
          state_next = FAILED;
        end else if (step_finish) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (flushed) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!count_busy) begin
          state_next = IDLE;
        end
      end
      default: begin
      end
    endcase
    if (hdr_valid) begin
      state_next = INIT;
    end
    if (abort) begin
      state_next = IDLE;
    end
  end

  assign failing = (state == DECODE) & over & !hdr_valid & !abort;
  assign drained = (state == DRAIN) & !count_busy & !hdr_valid & !abort;

  // the next state decoded per state, so that the length check stays shallow
  always_comb begin
    case (state)
      INIT: ready_next = !init_busy;
      DECODE: ready_next = over | (!step_finish & !(accept & sym_eob) & room);
      FAILED: ready_next = 1'b1;
      default: ready_next = 1'b0;
    endcase
    if (hdr_valid || abort) begin
      ready_next = 1'b0;
    end
  end

  // a failed block keeps taking symbols until the abort, so the front never waits on the middle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      sym_ready <= 1'b0;
      mtf_done <= 1'b0;
      mtf_error <= bzd_pkg::ERR_NONE;
    end else begin
      state <= state_next;
      sym_ready <= ready_next;
      mtf_done <= failing | drained;
      mtf_error <= failing ? bzd_pkg::ERR_OUTPUT_SIZE : bzd_pkg::ERR_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (step_finish) begin
      mtf_nblock <= 12'(bzd_pkg::BLOCK_BYTES_MAX) - remaining;
    end
  end

endmodule
