module bzd_lane_pack (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             seq_push,
  input  logic [15:0]      seq_value,
  input  logic             group_valid,
  input  logic [3:0][7:0]  group_bytes,
  input  logic [2:0]       group_count,
  input  logic             group_last,
  output logic             group_take,
  output logic             out_valid,
  output logic [31:0][7:0] out_data,
  output logic [31:0]      out_keep,
  output logic             out_last,
  output logic [15:0]      out_seq,
  input  logic             out_ready
);

  logic [31:0][7:0] fill;
  logic [4:0]       fill_count;
  logic             flush;
  logic             block_open;
  logic [15:0]      block_seq;
  logic [1:0][15:0] queue;
  logic             queue_head;
  logic [1:0]       queue_count;

  logic [5:0]       total;
  logic             over;
  logic             completes;
  logic             emit;
  logic [5:0]       beat_count;
  logic [31:0][7:0] beat_data;
  logic [31:0]      beat_keep;
  logic             beat_last;
  logic [15:0]      beat_seq;
  logic [31:0]      write;
  logic [31:0][1:0] pick;
  logic             queue_pop;
  logic             fill_clk;
  logic             out_clk;

  // a full or final beat waits for an empty output register, so out_ready reaches the valid flop only
  // and a beat leaves at most every other cycle
  assign total = {1'b0, fill_count} + {3'd0, group_count};
  assign over = total > 6'd32;
  assign completes = group_last || total[5];
  assign group_take = group_valid && !flush && (!completes || !out_valid);
  assign emit = (group_take && completes) || (flush && !out_valid);

  // beat contents
  assign beat_count = flush ? {1'b0, fill_count} : total;
  assign beat_last = flush || (group_last && !over);
  assign beat_seq = (block_open || flush) ? block_seq : queue[queue_head];

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      beat_keep[lane] = lane < beat_count;
      pick[lane] = 2'(lane - fill_count);
      if (lane < fill_count) begin
        beat_data[lane] = fill[lane];
      end else if (!flush && (lane < total)) begin
        beat_data[lane] = group_bytes[pick[lane]];
      end else begin
        beat_data[lane] = 8'd0;
      end
      write[lane] = 5'(lane - fill_count) < {2'd0, group_count};
    end
  end

  // fill buffer, bytes past a full beat wrap to its start
  bzd_clock_gate u_fill_gate (
    .clk     (clk),
    .enable  (group_take),
    .scan_en (scan_en),
    .gclk    (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    for (int lane = 0; lane < 32; lane++) begin
      if (write[lane]) begin
        fill[lane] <= group_bytes[pick[lane]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= 5'd0;
      flush <= 1'b0;
      block_open <= 1'b0;
    end else if (flush) begin
      if (!out_valid) begin
        fill_count <= 5'd0;
        flush <= 1'b0;
      end
    end else if (group_take) begin
      fill_count <= (group_last && !over) ? 5'd0 : total[4:0];
      flush <= group_last && over;
      block_open <= !group_last;
    end
  end

  // sequence numbers of the blocks started in the chase
  assign queue_pop = group_take && !block_open;

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      block_seq <= queue[queue_head];
    end
    if (seq_push) begin
      queue[queue_head ^ queue_count[0]] <= seq_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      queue_head <= queue_head ^ queue_pop;
      queue_count <= queue_count + {1'b0, seq_push} - {1'b0, queue_pop};
    end
  end

  // output register
  bzd_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (emit),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= beat_data;
    out_keep <= beat_keep;
    out_last <= beat_last;
    out_seq <= beat_seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= emit || (out_valid && !out_ready);
    end
  end

endmodule
