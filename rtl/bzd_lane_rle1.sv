module bzd_lane_rle1 (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       byte_valid,
  input  logic [7:0] byte_value,
  input  logic       byte_last,
  output logic       byte_take,
  output logic       group_valid,
  output logic [7:0] group_byte,
  output logic [2:0] group_count,
  output logic       group_last,
  input  logic       group_take
);

  logic [7:0] previous;
  logic [1:0] run;
  logic       held;
  logic [8:0] repeats;
  logic       repeats_last;

  logic       free;
  logic       repeating;
  logic       same;
  logic [8:0] total;

  logic       emit;
  logic [7:0] emit_byte;
  logic [2:0] emit_count;
  logic       emit_last;
  logic [7:0] previous_next;
  logic [1:0] run_next;
  logic       held_next;
  logic [8:0] repeats_next;
  logic       repeats_last_next;

  assign free = !group_valid || group_take;
  assign repeating = repeats != 9'd0;
  assign byte_take = free && !repeating && byte_valid;
  assign same = (run != 2'd0) && (byte_value == previous);

  // the fourth byte of a run is held back and sent with its count, so a block never ends on an empty group
  assign total = {1'b0, byte_value} + 9'd1;

  always_comb begin
    emit = 1'b0;
    emit_byte = previous;
    emit_count = 3'd1;
    emit_last = 1'b0;
    previous_next = previous;
    run_next = run;
    held_next = held;
    repeats_next = repeats;
    repeats_last_next = repeats_last;

    if (repeating) begin
      emit = free;
      emit_count = (repeats >= 9'd4) ? 3'd4 : repeats[2:0];
      emit_last = repeats_last && (repeats <= 9'd4);
      if (free) begin
        repeats_next = repeats - {6'd0, emit_count};
      end
    end else if (byte_take) begin
      if (held) begin
        emit = 1'b1;
        emit_count = (total >= 9'd4) ? 3'd4 : total[2:0];
        emit_last = byte_last && (total <= 9'd4);
        repeats_next = total - {6'd0, emit_count};
        repeats_last_next = byte_last;
        held_next = 1'b0;
        run_next = 2'd0;
      end else if (same && (run == 2'd3) && !byte_last) begin
        held_next = 1'b1;
        run_next = 2'd0;
      end else if (same) begin
        emit = 1'b1;
        emit_byte = byte_value;
        emit_last = byte_last;
        run_next = run + 2'd1;
      end else begin
        emit = 1'b1;
        emit_byte = byte_value;
        emit_last = byte_last;
        previous_next = byte_value;
        run_next = 2'd1;
      end

      // a new block starts a new run
      if (byte_last) begin
        run_next = 2'd0;
        held_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 2'd0;
      held <= 1'b0;
      repeats <= 9'd0;
      group_valid <= 1'b0;
    end else begin
      run <= run_next;
      held <= held_next;
      repeats <= repeats_next;
      if (free) begin
        group_valid <= emit;
      end
    end
  end

  always_ff @(posedge clk) begin
    previous <= previous_next;
    repeats_last <= repeats_last_next;
    if (free) begin
      group_byte <= emit_byte;
      group_count <= emit_count;
      group_last <= emit_last;
    end
  end

endmodule
