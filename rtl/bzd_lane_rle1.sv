module bzd_lane_rle1 (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            byte_valid,
  input  logic [7:0]      byte_value,
  input  logic            byte_last,
  output logic            byte_take,
  output logic            group_valid,
  output logic [3:0][7:0] group_bytes,
  output logic [2:0]      group_count,
  output logic            group_last,
  input  logic            group_take
);

  localparam int DEPTH = 6;

  // token queue, entry 0 at the head
  logic [DEPTH-1:0][7:0] token_byte;
  logic [DEPTH-1:0][8:0] token_length;
  logic [DEPTH-1:0]      token_last;
  logic [2:0]            count;

  // run decoder, one byte a cycle into the queue
  logic [7:0] previous;
  logic [1:0] run;
  logic       held;
  logic       same;
  logic       push;
  logic [7:0] push_byte;
  logic [8:0] push_length;

  assign byte_take = byte_valid && (count < 3'(DEPTH));
  assign same = (run != 2'd0) && (byte_value == previous);

  // the fourth byte of a run waits for its count and goes into the queue with the repeats
  always_comb begin
    push = 1'b0;
    push_byte = byte_value;
    push_length = 9'd1;
    if (byte_take) begin
      if (held) begin
        push = 1'b1;
        push_byte = previous;
        push_length = {1'b0, byte_value} + 9'd1;
      end else if (!(same && run == 2'd3 && !byte_last)) begin
        push = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 2'd0;
      held <= 1'b0;
    end else if (byte_take) begin
      if (byte_last || held) begin
        run <= 2'd0;
        held <= 1'b0;
      end else if (same && run == 2'd3) begin
        run <= 2'd0;
        held <= 1'b1;
      end else if (same) begin
        run <= run + 2'd1;
      end else begin
        run <= 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (byte_take && !held && !same) begin
      previous <= byte_value;
    end
  end

  // expander: four bytes a cycle from up to four tokens, never past the last token of a block
  logic            free;
  logic            ended;
  logic [8:0]      length;
  logic [3:0]      usable;
  logic [3:0][2:0] share;
  logic [3:0][2:0] ahead;
  logic [2:0]      filled;
  logic [3:0]      taken;
  logic [2:0]      pops;
  logic            crossing;
  logic [8:0]      crossing_length;
  logic [2:0]      emit_count;
  logic            emit_last;
  logic [3:0][7:0] emit_bytes;
  logic            emit;

  assign free = !group_valid || group_take;

  always_comb begin
    filled = 3'd0;
    ended = 1'b0;
    emit_last = 1'b0;
    pops = 3'd0;
    for (int i = 0; i < 4; i++) begin
      length = token_length[i];
      usable[i] = (3'(i) < count) && !ended;
      ended = ended || token_last[i];
      share[i] = !usable[i] ? 3'd0 : (length >= 9'd4) ? 3'd4 : length[2:0];
      ahead[i] = filled;
      filled = ((4'(filled) + 4'(share[i])) >= 4'd4) ? 3'd4 : filled + share[i];
      taken[i] = usable[i] && (length <= 9'd4) && ((4'(ahead[i]) + length[3:0]) <= 4'd4);
      pops = pops + 3'(taken[i]);
      emit_last = emit_last || (taken[i] && token_last[i]);
    end
    emit_count = filled;

    // the head after this group, when a token is only partly sent
    crossing = 1'b0;
    crossing_length = token_length[0];
    for (int i = 0; i < 4; i++) begin
      if (3'(i) == pops && usable[i] && ahead[i] != 3'd4) begin
        crossing = 1'b1;
        crossing_length = token_length[i] - 9'(3'd4 - ahead[i]);
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      emit_bytes[lane] = token_byte[0];
      for (int i = 1; i < 4; i++) begin
        if (share[i] != 3'd0 && ahead[i] <= 3'(lane)) begin
          emit_bytes[lane] = token_byte[i];
        end
      end
    end
  end

  assign emit = free && (emit_count != 3'd0);

  // queue update
  logic [2:0] removed;
  logic [2:0] kept;

  assign removed = emit ? pops : 3'd0;
  assign kept = count - removed;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i + int'(removed) < DEPTH) begin
        token_byte[i] <= token_byte[i + int'(removed)];
        token_length[i] <= token_length[i + int'(removed)];
        token_last[i] <= token_last[i + int'(removed)];
      end
      if (push && 3'(i) == kept) begin
        token_byte[i] <= push_byte;
        token_length[i] <= push_length;
        token_last[i] <= byte_last;
      end
    end
    if (emit && crossing) begin
      token_length[0] <= crossing_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      group_valid <= 1'b0;
    end else begin
      count <= kept + 3'(push);
      if (free) begin
        group_valid <= emit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      group_bytes <= emit_bytes;
      group_count <= emit_count;
      group_last <= emit_last;
    end
  end

endmodule
