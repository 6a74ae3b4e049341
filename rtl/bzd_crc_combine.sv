module bzd_crc_combine
  import bzd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // block results as their status beats leave
  input  logic               block_write,
  input  logic [3:0]         block_slot,
  input  logic [31:0]        block_crc,
  input  logic               block_failed,

  // stream ends from the scanner: next sequence number, stored CRC, code
  input  logic               stream_push,
  input  logic [49:0]        stream_data,
  output logic               stream_full,

  // stream beat
  output logic               stream_valid,
  output logic [83:0]        stream_fields,
  output logic [23:0]        stream_user,
  input  logic               stream_taken,

  output logic [WINDOW-1:0]  busy,
  output logic               idle
);

  localparam logic [1:0] CODE_END = 2'd0;
  localparam logic [1:0] CODE_HEADER = 2'd1;
  localparam logic [1:0] CODE_NO_END = 2'd2;

  // table of block results by the low bits of the sequence number
  logic [31:0] entry_crc [WINDOW];
  logic        entry_failed [WINDOW];
  logic [SEQ_W-1:0] fold_seq;
  logic [3:0]  fold_slot;
  logic        fold;

  assign fold_slot = fold_seq[3:0];

  for (genvar slot = 0; slot < WINDOW; slot++) begin : g_entry
    logic entry_clk;

    bzd_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (block_write && block_slot == 4'(slot)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [31:0] crc_q;
    logic        failed_q;

    always_ff @(posedge entry_clk) begin
      crc_q <= block_crc;
      failed_q <= block_failed;
    end

    assign entry_crc[slot] = crc_q;
    assign entry_failed[slot] = failed_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[slot] <= 1'b0;
      end else if (block_write && block_slot == 4'(slot)) begin
        busy[slot] <= 1'b1;
      end else if (fold && fold_slot == 4'(slot)) begin
        busy[slot] <= 1'b0;
      end
    end
  end

  // Stream ends wait here until their blocks are folded: the oldest in a head register, up to 15 more in a queue
  // behind it. One-block streams keep up to 16 stream ends waiting once the reorder window is full, so 16 entries
  // keep the ingress from stopping on this queue while lanes are free and the window is open.
  localparam int STREAM_QUEUE = WINDOW - 1;

  logic        head_valid;
  logic [49:0] queue_head;
  logic        back_empty;
  logic [49:0] back_head;
  logic        head_free;
  logic        back_pop;
  logic        bypass;
  logic        queue_empty;
  logic [SEQ_W-1:0] end_seq;
  logic [31:0] stored_crc;
  logic [1:0]  end_code;

  assign head_free = !head_valid || stream_taken;
  assign back_pop = head_free && !back_empty;
  assign bypass = head_free && back_empty && stream_push;

  bzd_fifo #(
    .WIDTH (50),
    .DEPTH (STREAM_QUEUE)
  ) u_streams (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (stream_push && !bypass),
    .push_data (stream_data),
    .pop       (back_pop),
    .empty     (back_empty),
    .full      (stream_full),
    .head      (back_head)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= !back_empty || stream_push;
    end
  end

  // the head register has no reset, it is read only after it is written
  always_ff @(posedge clk) begin
    if (back_pop) begin
      queue_head <= back_head;
    end else if (bypass) begin
      queue_head <= stream_data;
    end
  end

  assign queue_empty = !head_valid;
  assign end_seq = queue_head[49:34];
  assign stored_crc = queue_head[33:2];
  assign end_code = queue_head[1:0];

  // fold in sequence order, stopping at the end of the oldest stream
  logic [31:0] combined;
  logic        failed;
  logic [SEQ_W-1:0] first_seq;
  logic        at_end;

  assign at_end = !queue_empty && end_seq == fold_seq;
  assign fold = busy[fold_slot] && !at_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_seq <= '0;
      first_seq <= '0;
      combined <= '0;
      failed <= 1'b0;
    end else if (stream_taken) begin
      first_seq <= end_seq;
      combined <= '0;
      failed <= 1'b0;
    end else if (fold) begin
      fold_seq <= fold_seq + 1'b1;
      combined <= {combined[30:0], combined[31]} ^ entry_crc[fold_slot];
      failed <= failed | entry_failed[fold_slot];
    end
  end

  // stream beat
  logic       mismatch;
  logic [3:0] code;

  assign mismatch = end_code == CODE_END && combined != stored_crc;

  always_comb begin
    if (end_code == CODE_HEADER) begin
      code = SERR_HEADER;
    end else if (end_code == CODE_NO_END) begin
      code = SERR_NO_END;
    end else if (failed) begin
      code = SERR_BLOCK;
    end else if (mismatch) begin
      code = SERR_CRC;
    end else begin
      code = SERR_NONE;
    end
  end

  // the beat request comes from a flop because it steers the whole merge. The fold stays stopped while it is up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= at_end && !stream_taken;
    end
  end

  assign stream_fields = {code, end_seq - first_seq, stored_crc, combined};
  assign stream_user = {3'd0, 1'b0, code != SERR_NONE, mismatch, BEAT_STREAM, end_seq};
  assign idle = queue_empty;

endmodule
