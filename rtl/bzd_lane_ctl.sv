module bzd_lane_ctl
  import bzd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        load_valid,
  input  logic [31:0] load_data,
  input  logic        load_last,
  input  logic [6:0]  load_bits,
  input  logic        load_oversize,
  input  logic [15:0] load_seq,
  output logic        load_ready,

  input  logic        front_free,
  input  logic        front_loaded,
  output logic        a_start,
  input  logic        a_done,
  input  logic [3:0]  a_error,
  input  logic [1:0]  a_next,
  input  logic [23:0] a_orig,
  output logic        front_abort,

  input  logic        mtf_done,
  input  logic [11:0] mtf_nblock,
  input  logic [3:0]  mtf_error,
  output logic        b_start,
  output logic [11:0] b_nblock,
  input  logic        b_done,
  output logic        mid_abort,

  output logic        c_start,
  output logic [10:0] c_orig,
  output logic [11:0] c_nblock,
  output logic [15:0] c_seq,
  input  logic        chase_busy,
  input  logic        c_done,
  input  logic [31:0] c_crc,
  input  logic [23:0] c_bytes,
  input  logic        out_valid,

  output logic        done_valid,
  input  logic        done_ready,
  output logic [15:0] done_seq,
  output logic [31:0] done_crc,
  output logic [31:0] done_crc_stored,
  output logic        done_crc_error,
  output logic [3:0]  done_error,
  output logic [1:0]  done_next,
  output logic [23:0] done_bytes,

  input  logic        ctl_clear,
  output logic [15:0] stat_
);

  typedef enum logic [2:0] {
    EMPTY,
    LOAD,
    DECODE,
    READY,
    SCATTER,
    CHASE,
    RECORD
  } phase_t;

  // slot 0 holds the older block, and records leave from it only
  localparam int SLOTS = 2;

  phase_t      phase [SLOTS];
  logic [15:0] seq [SLOTS];
  logic [31:0] crc_stored [SLOTS];
  logic [11:0] orig [SLOTS];
  logic [11:0] nblock [SLOTS];
  logic [1:0]  reasons [SLOTS];
  logic [3:0]  error [SLOTS];
  logic        oversize [SLOTS];
  logic [31:0] result_crc [SLOTS];
  logic [23:0] result_bytes [SLOTS];
  logic        result_mismatch [SLOTS];
  logic        front_finished [SLOTS];
  logic        mid_finished [SLOTS];

  phase_t      phase_next [SLOTS];
  logic [15:0] seq_next [SLOTS];
  logic [31:0] crc_stored_next [SLOTS];
  logic [11:0] orig_next [SLOTS];
  logic [11:0] nblock_next [SLOTS];
  logic [1:0]  reasons_next [SLOTS];
  logic [3:0]  error_next [SLOTS];
  logic        oversize_next [SLOTS];
  logic [31:0] result_crc_next [SLOTS];
  logic [23:0] result_bytes_next [SLOTS];
  logic        result_mismatch_next [SLOTS];
  logic        front_finished_next [SLOTS];
  logic        mid_finished_next [SLOTS];

  logic        record_clk;

  logic        has_load;
  logic        mid_busy;
  logic        chase_running;
  logic        older_in_back;
  logic        new_block;
  logic        new_slot;
  logic [31:0] head_crc;
  logic        issue;
  logic        a_start_next;
  logic        b_start_next;
  logic        c_start_next;
  logic        front_abort_next;
  logic        mid_abort_next;
  logic [11:0] b_nblock_next;
  logic [10:0] c_orig_next;
  logic [11:0] c_nblock_next;
  logic [15:0] c_seq_next;
  logic [1:0]  held;
  logic        load_ready_next;

  logic        busy;
  logic        format_seen;
  logic        mismatch_seen;
  logic [3:0]  last_error;
  logic [7:0]  completed;

  assign has_load = (phase[0] == LOAD) || (phase[1] == LOAD);
  assign chase_running = chase_busy || c_start;
  assign older_in_back = (phase[0] == CHASE) || (phase[0] == RECORD);

  always_comb begin
    mid_busy = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if ((phase[slot] == DECODE) || (phase[slot] == READY) || (phase[slot] == SCATTER)) begin
        mid_busy = 1'b1;
      end
    end
  end

  // stored CRC from the first word, whose bit 0 is the CRC's top bit
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      head_crc[31 - bit_index] = load_data[bit_index] && (!load_last || (bit_index < load_bits));
    end
  end

  assign new_block = load_valid && !has_load;
  assign new_slot = phase[0] != EMPTY;
  assign issue = (phase[0] == RECORD) && !done_valid;

  // block phases
  always_comb begin
    a_start_next = 1'b0;
    b_start_next = 1'b0;
    c_start_next = 1'b0;
    front_abort_next = 1'b0;
    mid_abort_next = 1'b0;
    b_nblock_next = b_nblock;
    c_orig_next = c_orig;
    c_nblock_next = c_nblock;
    c_seq_next = c_seq;

    for (int slot = 0; slot < SLOTS; slot++) begin
      phase_next[slot] = phase[slot];
      seq_next[slot] = seq[slot];
      crc_stored_next[slot] = crc_stored[slot];
      orig_next[slot] = orig[slot];
      nblock_next[slot] = nblock[slot];
      reasons_next[slot] = reasons[slot];
      error_next[slot] = error[slot];
      oversize_next[slot] = oversize[slot];
      result_crc_next[slot] = result_crc[slot];
      result_bytes_next[slot] = result_bytes[slot];
      result_mismatch_next[slot] = result_mismatch[slot];
      front_finished_next[slot] = front_finished[slot];
      mid_finished_next[slot] = mid_finished[slot];

      case (phase[slot])
        LOAD: begin
          if (load_valid && load_last) begin
            oversize_next[slot] = load_oversize;
          end
          if (front_loaded && !mid_busy) begin
            phase_next[slot] = DECODE;
            a_start_next = 1'b1;
          end
        end

        DECODE: begin
          if (a_done) begin
            front_finished_next[slot] = 1'b1;
            reasons_next[slot] = a_next;
            orig_next[slot] = {|a_orig[23:11], a_orig[10:0]};
          end
          if (mtf_done) begin
            mid_finished_next[slot] = 1'b1;
            nblock_next[slot] = mtf_nblock;
          end

          // the middle lags the front, so its error is the earlier one in decoding order.
          // a cut load that fails in the middle cannot have ended at a mark, so it is oversize
          if (mtf_done && (mtf_error != ERR_NONE)) begin
            error_next[slot] = oversize[slot] ? ERR_OVERSIZE : mtf_error;
            phase_next[slot] = RECORD;
            mid_abort_next = 1'b1;
            front_abort_next = !front_finished[slot] && !a_done;
          end else if (a_done && (a_error != ERR_NONE)) begin
            error_next[slot] = a_error;
            phase_next[slot] = RECORD;
            mid_abort_next = 1'b1;
          end else if (front_finished[slot] && mid_finished[slot]) begin
            if (orig[slot] >= nblock[slot]) begin
              error_next[slot] = ERR_ORIGIN;
              phase_next[slot] = RECORD;
              mid_abort_next = 1'b1;
            end else begin
              phase_next[slot] = READY;
            end
          end
        end

        READY: begin
          if (((slot == 0) || older_in_back) && !chase_running) begin
            phase_next[slot] = SCATTER;
            b_start_next = 1'b1;
            b_nblock_next = nblock[slot];
          end
        end

        SCATTER: begin
          if (b_done) begin
            phase_next[slot] = CHASE;
            c_start_next = 1'b1;
            c_orig_next = orig[slot][10:0];
            c_nblock_next = nblock[slot];
            c_seq_next = seq[slot];
          end
        end

        // the chase result goes to the oldest block in the back, which is in slot 1 while the
        // record of slot 0 waits for the done port
        CHASE: begin
          if (c_done && ((slot == 0) || (phase[0] != CHASE))) begin
            phase_next[slot] = RECORD;
            result_crc_next[slot] = c_crc;
            result_bytes_next[slot] = c_bytes;
            result_mismatch_next[slot] = c_crc != crc_stored[slot];
          end
        end

        default: begin
        end
      endcase
    end

    // a new block takes the first empty slot
    if (new_block && (phase[new_slot] == EMPTY)) begin
      phase_next[new_slot] = LOAD;
      seq_next[new_slot] = load_seq;
      crc_stored_next[new_slot] = head_crc;
      reasons_next[new_slot] = 2'd0;
      error_next[new_slot] = ERR_NONE;
      oversize_next[new_slot] = load_last && load_oversize;
      front_finished_next[new_slot] = 1'b0;
      mid_finished_next[new_slot] = 1'b0;
    end
  end

  // slots, moved up when the older record leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        phase[slot] <= EMPTY;
      end
    end else if (issue) begin
      phase[0] <= phase_next[1];
      phase[1] <= EMPTY;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        phase[slot] <= phase_next[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      seq[0] <= seq_next[1];
      crc_stored[0] <= crc_stored_next[1];
      orig[0] <= orig_next[1];
      nblock[0] <= nblock_next[1];
      reasons[0] <= reasons_next[1];
      error[0] <= error_next[1];
      oversize[0] <= oversize_next[1];
      result_crc[0] <= result_crc_next[1];
      result_bytes[0] <= result_bytes_next[1];
      result_mismatch[0] <= result_mismatch_next[1];
      front_finished[0] <= front_finished_next[1];
      mid_finished[0] <= mid_finished_next[1];
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        seq[slot] <= seq_next[slot];
        crc_stored[slot] <= crc_stored_next[slot];
        orig[slot] <= orig_next[slot];
        nblock[slot] <= nblock_next[slot];
        reasons[slot] <= reasons_next[slot];
        error[slot] <= error_next[slot];
        oversize[slot] <= oversize_next[slot];
        result_crc[slot] <= result_crc_next[slot];
        result_bytes[slot] <= result_bytes_next[slot];
        result_mismatch[slot] <= result_mismatch_next[slot];
        front_finished[slot] <= front_finished_next[slot];
        mid_finished[slot] <= mid_finished_next[slot];
      end
    end
  end

  // phase events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_start <= 1'b0;
      b_start <= 1'b0;
      c_start <= 1'b0;
      front_abort <= 1'b0;
      mid_abort <= 1'b0;
    end else begin
      a_start <= a_start_next;
      b_start <= b_start_next;
      c_start <= c_start_next;
      front_abort <= front_abort_next;
      mid_abort <= mid_abort_next;
    end
  end

  always_ff @(posedge clk) begin
    b_nblock <= b_nblock_next;
    c_orig <= c_orig_next;
    c_nblock <= c_nblock_next;
    c_seq <= c_seq_next;
  end

  // completion record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= issue || (done_valid && !done_ready);
    end
  end

  bzd_clock_gate u_record_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    done_seq <= seq[0];
    done_error <= error[0];
    done_next <= reasons[0];
    done_crc_stored <= (error[0] == ERR_OVERSIZE) ? 32'd0 : crc_stored[0];
    done_crc <= (error[0] == ERR_NONE) ? result_crc[0] : 32'd0;
    done_crc_error <= (error[0] == ERR_NONE) && result_mismatch[0];
    done_bytes <= (error[0] == ERR_NONE) ? result_bytes[0] : 24'd0;
  end

  // load ready while the front is free and at most one block is held
  always_comb begin
    held = 2'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (phase_next[slot] != EMPTY) begin
        held = held + 2'd1;
      end
    end
  end

  assign load_ready_next = front_free && !new_block && !has_load && (held - {1'b0, issue} <= 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_ready <= 1'b0;
    end else begin
      load_ready <= load_ready_next;
    end
  end

  // status, a bit set in the cycle of a clear stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      format_seen <= 1'b0;
      mismatch_seen <= 1'b0;
      last_error <= ERR_NONE;
      completed <= 8'd0;
    end else begin
      // the last beat of a block can still wait in the back after its record has left
      busy <= (held != 2'd0) || done_valid || issue || out_valid;
      if (ctl_clear) begin
        format_seen <= 1'b0;
        mismatch_seen <= 1'b0;
        last_error <= ERR_NONE;
        completed <= 8'd0;
      end
      if (issue) begin
        completed <= (ctl_clear ? 8'd0 : completed) + 8'd1;
        if (error[0] != ERR_NONE) begin
          format_seen <= 1'b1;
          last_error <= error[0];
        end
        if ((error[0] == ERR_NONE) && result_mismatch[0]) begin
          mismatch_seen <= 1'b1;
        end
      end
    end
  end

  assign stat_ = {completed, last_error, 1'b0, mismatch_seen, format_seen, busy};

endmodule
