module bzd_lane_mtf_pack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        push,
  input  logic [7:0]  push_run_byte,
  input  logic [11:0] push_run_length,
  input  logic [7:0]  push_move_byte,
  input  logic        push_has_move,
  input  logic        push_end,
  output logic        room,
  output logic        flushed,
  output logic        count_valid,
  output logic [7:0]  count_byte,
  output logic [11:0] count_increment,
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata
);

  localparam int DEPTH = 4;

  logic [7:0]       queue_run_byte [DEPTH];
  logic [11:0]      queue_run_length [DEPTH];
  logic [7:0]       queue_move_byte [DEPTH];
  logic [DEPTH-1:0] queue_has_move;
  logic [DEPTH-1:0] queue_end;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       fill;
  logic [2:0]       fill_next;

  logic        head_valid;
  logic [7:0]  head_run_byte;
  logic [11:0] head_run_length;
  logic [7:0]  head_move_byte;
  logic        head_has_move;
  logic        head_end;

  logic        in_event;
  logic [11:0] event_left;
  logic [2:0]  offset;
  logic [7:0]  address;
  logic [63:0] word;
  logic        word_clk;
  logic        word_write;
  logic [7:0]  word_address;

  logic [11:0] left;
  logic        count_run;
  logic [3:0]  space;
  logic        run_ends;
  logic        run_short;
  logic [3:0]  run_bytes;
  logic        place_move;
  logic        done;
  logic [3:0]  run_end_lane;
  logic [3:0]  used_lanes;
  logic        word_full;
  logic [7:0]  run_lanes;
  logic [7:0]  move_lanes;
  logic [63:0] merged;

  // event queue
  assign head_valid = fill != 3'd0;
  assign head_run_byte = queue_run_byte[read_pointer];
  assign head_run_length = queue_run_length[read_pointer];
  assign head_move_byte = queue_move_byte[read_pointer];
  assign head_has_move = queue_has_move[read_pointer];
  assign head_end = queue_end[read_pointer];

  always_ff @(posedge clk) begin
    if (push) begin
      queue_run_byte[write_pointer] <= push_run_byte;
      queue_run_length[write_pointer] <= push_run_length;
      queue_move_byte[write_pointer] <= push_move_byte;
      queue_has_move[write_pointer] <= push_has_move;
      queue_end[write_pointer] <= push_end;
    end
  end

  // bytes placed in the current word this cycle
  assign left = in_event ? event_left : head_run_length;
  assign count_run = head_valid & !in_event & (head_run_length != 12'd0);
  assign space = 4'd8 - {1'b0, offset};
  assign run_ends = left <= {8'd0, space};
  assign run_short = left < {8'd0, space};
  assign run_bytes = run_ends ? left[3:0] : space;

  // the count port takes one update a cycle, so a move byte never shares the cycle of its run's count
  assign place_move = head_valid & head_has_move & run_short & !count_run;
  assign done = head_valid & run_ends & (!head_has_move | place_move);

  assign run_end_lane = {1'b0, offset} + run_bytes;
  assign used_lanes = run_end_lane + {3'd0, place_move};
  assign word_full = head_valid & used_lanes[3];

  assign run_lanes = (8'hff << offset) & ~(8'hff << run_end_lane);
  assign move_lanes = place_move ? (8'h01 << run_end_lane) : 8'h00;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    assign merged[8 * l +: 8] = (head_valid & run_lanes[l]) ? head_run_byte : move_lanes[l] ? head_move_byte : word[8 * l +: 8];
  end

  // word write a cycle after filling
  assign word_write = word_full | (done & head_end & (used_lanes[2:0] != 3'd0));
  assign mem_addr = word_address;
  assign mem_wdata = word;

  // count update
  assign count_valid = count_run | place_move;
  assign count_byte = count_run ? head_run_byte : head_move_byte;
  assign count_increment = count_run ? head_run_length : 12'd1;

  // two entries stay free for the symbol in the stage and the one a registered sym_ready still lets in
  assign fill_next = fill + {2'd0, push} - {2'd0, done};
  assign room = fill_next <= 3'(DEPTH - 2);

  // queue and writer state

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fill <= 3'd0;
      in_event <= 1'b0;
      offset <= 3'd0;
      address <= 8'd0;
      flushed <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, done};
      fill <= fill_next;
      in_event <= head_valid & !done;
      if (head_valid) begin
        offset <= used_lanes[2:0];
      end
      address <= address + {7'd0, word_full};
      flushed <= done & head_end;
      mem_we <= word_write;
    end
  end

  always_ff @(posedge clk) begin
    word_address <= address;
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      event_left <= left - {8'd0, run_bytes};
    end
  end

  bzd_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (head_valid),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= merged;
  end

endmodule
