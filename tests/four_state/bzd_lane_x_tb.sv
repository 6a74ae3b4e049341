`timescale 1ps/1ps
module bzd_lane_x_tb;

  localparam int PERIOD = 1176;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int STREAM_LIMIT = 10000;
  localparam int TAIL_CYCLES = 300;
  localparam int SIGNALS = 7;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         load_ready;
  logic         load_valid;
  logic [63:0]  load_data;
  logic         load_last;
  logic [6:0]   load_bits;
  logic         load_oversize;
  logic [15:0]  load_seq;
  logic         load_mark;
  logic [14:0]  load_mark_offset;
  logic         load_mark_rand;
  logic         load_mark_ptr;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic [31:0]  out_keep;
  logic         out_last;
  logic [15:0]  out_seq;
  logic         done_valid;
  logic         done_ready;
  logic [15:0]  done_seq;
  logic [31:0]  done_crc;
  logic [31:0]  done_crc_stored;
  logic         done_crc_error;
  logic [3:0]   done_error;
  logic [1:0]   done_next;
  logic [23:0]  done_bytes;
  logic [15:0]  stat_;
  logic         ctl_clear;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  bzd_lane dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .load_ready       (load_ready),
    .load_valid       (load_valid),
    .load_data        (load_data),
    .load_last        (load_last),
    .load_bits        (load_bits),
    .load_oversize    (load_oversize),
    .load_seq         (load_seq),
    .load_mark        (load_mark),
    .load_mark_offset (load_mark_offset),
    .load_mark_rand   (load_mark_rand),
    .load_mark_ptr    (load_mark_ptr),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_keep         (out_keep),
    .out_last         (out_last),
    .out_seq          (out_seq),
    .done_valid       (done_valid),
    .done_ready       (done_ready),
    .done_seq         (done_seq),
    .done_crc         (done_crc),
    .done_crc_stored  (done_crc_stored),
    .done_crc_error   (done_crc_error),
    .done_error       (done_error),
    .done_next        (done_next),
    .done_bytes       (done_bytes),
    .stat_            (stat_),
    .ctl_clear        (ctl_clear),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  logic [127:0] words [0:4095];
  string        phase = "reset";
  bit           checking = 1'b0;
  int           cycle = 0;
  int           checked = 0;
  int           misses = 0;
  int           unknown [SIGNALS];
  int           first_cycle [SIGNALS];
  string        first_phase [SIGNALS];
  string        first_value [SIGNALS];
  int           records = 0;
  int           beats = 0;

  function automatic string signal_name(input int index);
    case (index)
      0: return "load_ready";
      1: return "out_valid";
      2: return "done_valid";
      3: return "stat_";
      5: return "out_last, out_keep, out_seq";
      6: return "done_crc_error, done_error, done_next, done_seq";
      default: return "?";
    endcase
  endfunction

  task automatic miss(input int index, input logic [255:0] value, input int at);
    misses++;
    if (unknown[index] == 0) begin
      first_cycle[index] = at;
      first_phase[index] = phase;
      first_value[index] = $sformatf("%0h", value);
    end
    unknown[index]++;
  endtask

  // outputs come from flops, so they are read in the middle of the cycle
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      checked++;
      if ((^load_ready) === 1'bx) miss(0, load_ready, cycle);
      if ((^out_valid) === 1'bx) miss(1, out_valid, cycle);
      if ((^done_valid) === 1'bx) miss(2, done_valid, cycle);
      if ((^stat_) === 1'bx) miss(3, stat_, cycle);
      // scan_out carries chain data, defined only while shifting, so it is no control output here
      if (out_valid === 1'b1) begin
        if ((^{out_last, out_keep, out_seq}) === 1'bx) miss(5, {out_last, out_keep, out_seq}, cycle);
      end
      if (done_valid === 1'b1) begin
        if ((^{done_crc_error, done_error, done_next, done_seq}) === 1'bx) begin
          miss(6, {done_crc_error, done_error, done_next, done_seq}, cycle);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (checking && done_valid === 1'b1 && done_ready) records++;
    if (checking && out_valid === 1'b1 && out_ready) beats++;
  end

  task automatic idle_inputs();
    load_valid = 1'b0;
    load_data = '0;
    load_last = 1'b0;
    load_bits = '0;
    load_oversize = 1'b0;
    load_seq = '0;
    load_mark = 1'b0;
    load_mark_offset = '0;
    load_mark_rand = 1'b0;
    load_mark_ptr = 1'b0;
    out_ready = 1'b1;
    done_ready = 1'b1;
    ctl_clear = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  task automatic send_block(inout int index);
    logic [127:0] word;
    while (load_ready !== 1'b1) @(posedge clk);
    do begin
      word = words[index];
      index++;
      load_valid <= 1'b1;
      load_data <= word[63:0];
      load_bits <= word[70:64];
      load_last <= word[71];
      load_oversize <= word[72];
      load_mark <= word[73];
      load_mark_offset <= word[88:74];
      load_mark_rand <= word[89];
      load_mark_ptr <= word[90];
      load_seq <= word[111:96];
      @(posedge clk);
    end while (!word[71]);
    load_valid <= 1'b0;
    load_last <= 1'b0;
    while (load_ready !== 1'b0) @(posedge clk);
  endtask

  task automatic report_unknown();
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown[index] != 0) begin
        $display("four_state: %s unknown in %0d cycles, first at cycle %0d (%s) as %s", signal_name(index),
                 unknown[index], first_cycle[index], first_phase[index], first_value[index]);
      end
    end
  endtask

  // a stream that stalls must still end the run
  initial begin : watchdog
    #(64'(PERIOD) * (IDLE_CYCLES + STREAM_LIMIT + 5000));
    report_unknown();
    if (misses != 0) begin
      $display("FAIL four_state: %0d unknown control outputs, and the stream stalled (%s)", misses, phase);
    end else begin
      $display("FAIL four_state: the stream stalled (%s)", phase);
    end
    $finish;
  end

  initial begin : ports
    if ($test$plusargs("vcd")) begin
      $dumpfile("ports.vcd");
      $dumpvars(1, bzd_lane_x_tb);
    end
  end

  initial begin : run
    string load_path;
    int    load_words;
    int    blocks;
    int    index;
    int    waited;

    if (!$value$plusargs("load=%s", load_path) || !$value$plusargs("load_words=%d", load_words)
        || !$value$plusargs("blocks=%d", blocks)) begin
      $display("FAIL four_state: +load, +load_words and +blocks are needed");
      $finish;
    end
    $readmemh(load_path, words, 0, load_words - 1);

    // reset from an unknown state, inputs idle
    idle_inputs();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    phase = "idle";

`ifdef NEGATIVE_TARGET
    // a control flop left out of reset: it is made unknown once, after the reset
    if ($test$plusargs("negative")) begin
      @(negedge clk);
      force `NEGATIVE_TARGET = 1'bx;
      @(posedge clk);
      #(PERIOD / 4) release `NEGATIVE_TARGET;
    end
`endif
    repeat (IDLE_CYCLES) @(posedge clk);

    index = 0;
    for (int block = 0; block < blocks; block++) begin
      phase = $sformatf("stream, block %0d", block);
      send_block(index);
    end
    phase = "stream, records";
    waited = 0;
    while (records < blocks && waited < STREAM_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (TAIL_CYCLES) @(posedge clk);
    checking = 1'b0;

    $display("four_state: %0d cycles checked, %0d blocks loaded, %0d records, %0d beats, %0d unknown",
             checked, blocks, records, beats, misses);
    report_unknown();
    if (records < blocks) begin
      $display("FAIL four_state: %0d of %0d completion records within %0d cycles", records, blocks, STREAM_LIMIT);
    end else if (misses != 0) begin
      $display("FAIL four_state: %0d unknown control outputs", misses);
    end else begin
      $display("four_state: every control output known");
    end
    $finish;
  end

endmodule
