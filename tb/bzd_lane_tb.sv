module bzd_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LOAD_DEPTH = 32768;
  localparam int OUT_DEPTH = 16384;
  localparam int DONE_DEPTH = 1024;
  localparam int CYCLE_LIMIT = 1500000;
  localparam int IDLE_LIMIT = 60000;
  localparam int FAIL_LIMIT = 20;
  localparam int LAST_HOLD_LIMIT = 4000;

  // the interface gives no minimum for the lane's synchronous reset, so one sampled edge is used
  localparam int RESET_CYCLES = 1;

  logic         clk;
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

  // case files
  logic [127:0] load_file [LOAD_DEPTH];
  logic [319:0] out_file [OUT_DEPTH];
  logic [127:0] done_file [DONE_DEPTH];
  int           load_words;
  int           out_beats;
  int           done_records;
  int           block_count;

  // run state
  string        test_name;
  string        case_name;
  int           seed;
  real          period_ns = 0.0;
  int           failures = 0;
  bit           finished = 0;
  int           cycle = 0;
  int           last_activity;
  bit           started = 0;
  int           load_generation;
  int           block_start_cycle_zero;
  int           release_cycle;

  // progress through the expected files
  int           out_index;
  int           done_index;
  int           load_index;
  int           blocks_started;
  int           block_start_cycle;
  bit           ready_low_seen;
  int           done_cycle [DONE_DEPTH];
  int           records_taken;
  bit           load_word_first;

  // expected sticky status
  int           completed;
  bit           sticky_format;
  bit           sticky_crc;
  logic [3:0]   last_code;
  bit           last_code_known;

  // handshake drivers
  int           out_ready_pct;
  int           done_ready_pct;
  int           load_gap_pct;
  int           last_hold_pct;
  bit           holding_last;
  bit           probe_outputs = 0;
  int           last_holds;
  int           hold_start;
  logic [15:0]  hold_seq;

  // scheduled output stalls
  bit           stall_schedule = 0;
  int           stall_left;
  int           stall_index;
  bit           stall_last_offered;
  int           stall_count [6];

  // hold rules
  bit           out_pending;
  logic [304:0] out_held;
  bit           done_pending;
  logic [110:0] done_held;
  int           reset_guard;

  // nothing is printed once the run has ended, so that the verdict stays the last line
  task automatic finish_run();
    if (!finished) begin
      $display("run ended at cycle %0d", cycle);
      finished = 1;
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", failures);
      end
      $finish;
    end
    wait (!finished);
  endtask

  task automatic note(input string message);
    if (!finished) begin
      $display("%s", message);
    end
  endtask

  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    failures++;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    if (failures >= FAIL_LIMIT) begin
      finish_run();
    end
  endtask

  function automatic bit end_record(input logic [127:0] entry);
    return entry == {1'b1, 127'd0};
  endfunction

  // case loading
  task automatic read_case(input string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    for (int i = 0; i < LOAD_DEPTH; i++) begin
      load_file[i] = '1;
    end
    for (int i = 0; i < OUT_DEPTH; i++) begin
      out_file[i] = '1;
    end
    for (int i = 0; i < DONE_DEPTH; i++) begin
      done_file[i] = '1;
    end
    $readmemh({dir, "load.hex"}, load_file);
    $readmemh({dir, "out.hex"}, out_file);
    $readmemh({dir, "done.hex"}, done_file);

    load_words = -1;
    for (int i = 0; i < LOAD_DEPTH && load_words < 0; i++) begin
      if (end_record(load_file[i])) begin
        load_words = i;
      end
    end
    out_beats = -1;
    for (int i = 0; i < OUT_DEPTH && out_beats < 0; i++) begin
      if (out_file[i] == {1'b1, 319'd0}) begin
        out_beats = i;
      end
    end
    done_records = -1;
    for (int i = 0; i < DONE_DEPTH && done_records < 0; i++) begin
      if (end_record(done_file[i])) begin
        done_records = i;
      end
    end
    if (load_words <= 0 || out_beats < 0 || done_records <= 0) begin
      fail($sformatf("case %s is missing or has no end record (load %0d, out %0d, done %0d)",
                     name, load_words, out_beats, done_records));
      finish_run();
    end

    block_count = 0;
    for (int i = 0; i < load_words; i++) begin
      if (load_file[i][71]) begin
        block_count++;
      end
    end
    if (block_count != done_records) begin
      fail($sformatf("case %s has %0d blocks in load.hex and %0d records in done.hex",
                     name, block_count, done_records));
    end
    note($sformatf("case %s: %0d load words, %0d blocks, %0d output beats", name, load_words, block_count, out_beats));
  endtask

  task automatic restart_expectations();
    out_index = 0;
    done_index = 0;
    load_index = 0;
    blocks_started = 0;
    records_taken = 0;
    holding_last = 0;
  endtask

  task automatic restart_status();
    completed = 0;
    sticky_format = 0;
    sticky_crc = 0;
    last_code = 4'd0;
    last_code_known = 1;
  endtask

  // clock
  initial begin
    clk = 1'b0;
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // checks at each rising edge
  always @(posedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit reached");
      finish_run();
    end
    if (started && cycle - last_activity > IDLE_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (out %0d of %0d, records %0d of %0d)",
                     IDLE_LIMIT, out_index, out_beats, done_index, done_records));
      finish_run();
    end

    if (!rst_n) begin
      reset_guard = 3;
    end else if (reset_guard > 0) begin
      reset_guard--;
    end

    if (started && reset_guard == 0) begin
      check_holds();
      if (stat_[3] !== 1'b0) begin
        fail("reserved status bit 3 is set");
      end
    end

    if (started) begin
      if (load_valid) begin
        last_activity = cycle;
        if (load_word_first) begin
          block_start_cycle = cycle;
          ready_low_seen = 0;
          if (blocks_started - records_taken - (done_valid ? 1 : 0) > 2) begin
            fail($sformatf("block %0d loads while two earlier blocks have no record", blocks_started - 1));
          end
        end
      end
      if (!load_ready) begin
        ready_low_seen = 1;
      end
      if (blocks_started > 0 && !ready_low_seen && cycle - block_start_cycle >= 3) begin
        fail("load_ready did not fall within two cycles of the first word");
        ready_low_seen = 1;
      end
      if (out_valid && out_ready) begin
        last_activity = cycle;
        check_out_beat();
      end
      if (done_valid && done_ready) begin
        last_activity = cycle;
        check_done_record();
      end
    end

    out_pending = out_valid && !out_ready;
    out_held = {out_last, out_seq, out_keep, out_data};
    done_pending = done_valid && !done_ready;
    done_held = {done_seq, done_bytes, done_next, done_error, done_crc_error, done_crc_stored, done_crc};
  end

  task automatic check_holds();
    if (out_pending) begin
      if (!out_valid) begin
        fail("out_valid fell before the beat was taken");
      end else if ({out_last, out_seq, out_keep, out_data} !== out_held) begin
        fail("out beat changed before it was taken");
      end
    end
    if (done_pending) begin
      if (!done_valid) begin
        fail("done_valid fell before the record was taken");
      end else if ({done_seq, done_bytes, done_next, done_error, done_crc_error, done_crc_stored, done_crc} !== done_held) begin
        fail("completion record changed before it was taken");
      end
    end
  endtask

  task automatic check_out_beat();
    logic [319:0] expected;
    logic [255:0] mask;
    if (out_index >= out_beats) begin
      fail($sformatf("unexpected out beat seq %0d keep %h last %0d", out_seq, out_keep, out_last));
      return;
    end
    expected = out_file[out_index];
    for (int b = 0; b < 32; b++) begin
      mask[8 * b +: 8] = {8{expected[256 + b]}};
    end
    if (out_last !== expected[304] || out_seq !== expected[303:288] || out_keep !== expected[287:256]
        || (out_data & mask) !== (expected[255:0] & mask)) begin
      fail($sformatf("out beat %0d: got seq %0d last %0d keep %h data %h, expected seq %0d last %0d keep %h data %h",
                     out_index, out_seq, out_last, out_keep, out_data,
                     expected[303:288], expected[304], expected[287:256], expected[255:0]));
    end
    if (!out_last && stat_[0] !== 1'b1) begin
      fail("busy status is low while the lane sends a block");
    end
    out_index++;
  endtask

  task automatic check_done_record();
    logic [127:0] expected;
    if (done_index >= done_records) begin
      fail($sformatf("unexpected completion record seq %0d error %0d", done_seq, done_error));
      return;
    end
    expected = done_file[done_index];
    if (done_seq !== expected[110:95] || done_bytes !== expected[94:71] || done_next !== expected[70:69]
        || done_error !== expected[68:65] || done_crc_error !== expected[64]
        || done_crc_stored !== expected[63:32] || done_crc !== expected[31:0]) begin
      fail($sformatf("record %0d: got seq %0d bytes %0d next %0d error %0d crc_error %0d stored %h crc %h, expected seq %0d bytes %0d next %0d error %0d crc_error %0d stored %h crc %h",
                     done_index, done_seq, done_bytes, done_next, done_error, done_crc_error, done_crc_stored, done_crc,
                     expected[110:95], expected[94:71], expected[70:69], expected[68:65], expected[64],
                     expected[63:32], expected[31:0]));
    end
    done_cycle[done_index] = cycle;
    done_index++;
    records_taken++;
    completed++;
    if (expected[68:65] != 4'd0) begin
      sticky_format = 1;
      last_code = expected[68:65];
      last_code_known = 1;
    end
    if (expected[64]) begin
      sticky_crc = 1;
    end
  endtask

  // load driver, acting on falling edges

  task automatic idle_load();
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
    load_word_first = 1'b0;
  endtask

  task automatic drive_word(input logic [127:0] entry, input bit first);
    load_valid = 1'b1;
    load_data = entry[63:0];
    load_bits = entry[70:64];
    load_last = entry[71];
    load_oversize = entry[72];
    load_mark = entry[73];
    load_mark_offset = entry[88:74];
    load_mark_rand = entry[89];
    load_mark_ptr = entry[90];
    load_seq = entry[111:96];
    load_word_first = first;
  endtask

  task automatic send_block(input int generation);
    bit first;
    while (!(load_ready && ready_low_seen) && generation == load_generation) begin
      @(negedge clk);
      if (generation == load_generation) begin
        idle_load();
      end
    end
    first = 1;
    while (generation == load_generation) begin
      drive_word(load_file[load_index], first);
      if (first) begin
        blocks_started++;
      end
      first = 0;
      load_index++;
      if (load_file[load_index - 1][71]) begin
        break;
      end
      @(negedge clk);
      while (load_gap_pct > 0 && $urandom_range(99) < load_gap_pct && generation == load_generation) begin
        idle_load();
        @(negedge clk);
      end
    end
    @(negedge clk);
    if (generation == load_generation) begin
      idle_load();
    end
  endtask

  task automatic send_blocks();
    int generation;
    generation = load_generation;
    while (load_index < load_words && generation == load_generation) begin
      send_block(generation);
    end
  endtask

  // output and record ready, acting on falling edges
  always @(negedge clk) begin
    if (!started) begin
      out_ready = 1'b1;
      done_ready = 1'b1;
    end else begin
      if (holding_last) begin
        if (cycle - hold_start > LAST_HOLD_LIMIT) begin
          fail($sformatf("record of block %0d did not arrive while its last beat was held", hold_seq));
          holding_last = 0;
        end else if (done_index > 0 && done_file[done_index - 1][110:95] == hold_seq) begin
          holding_last = 0;
          last_holds++;
        end
      end else if (out_valid && out_last && last_hold_pct > 0 && $urandom_range(99) < last_hold_pct
                   && out_index < out_beats && done_index < done_records
                   && done_file[done_index][110:95] == out_seq) begin
        holding_last = 1;
        hold_start = cycle;
        hold_seq = out_seq;
      end
      if (holding_last) begin
        out_ready = 1'b0;
      end else begin
        out_ready = out_ready_pct >= 100 || $urandom_range(99) < out_ready_pct;
      end
      done_ready = done_ready_pct >= 100 || $urandom_range(99) < done_ready_pct;
      if (stall_schedule) begin
        schedule_stall();
      end
    end
  end

  function automatic int beats_to_last(input int index);
    for (int i = index; i < out_beats; i++) begin
      if (out_file[i][304]) begin
        return i - index;
      end
    end
    return out_beats;
  endfunction

  // a hold starts as each of a block's last four beats is awaited (positions 3 to 0), after its last beat is taken
  // (4) and when its last beat is offered (5). the length steps by 7 so that every position sees 1 to 40 cycles.
  task automatic schedule_stall();
    int position;
    int distance;
    position = -1;
    if (out_index != stall_index) begin
      stall_index = out_index;
      stall_last_offered = 0;
      distance = beats_to_last(out_index);
      if (out_index > 0 && out_file[out_index - 1][304]) begin
        position = 4;
      end else if (distance <= 3) begin
        position = distance;
      end
    end else if (out_valid && out_last && !stall_last_offered) begin
      stall_last_offered = 1;
      position = 5;
    end
    if (position >= 0 && stall_left == 0) begin
      stall_left = 1 + (7 * stall_count[position] + 13 * position) % 40;
      stall_count[position]++;
    end
    // outside the holds out_ready waits for out_valid, as AXI4-Stream lets a consumer do, so a beat that is only
    // raised once ready is high hangs the run
    if (stall_left > 0) begin
      out_ready = 1'b0;
      stall_left--;
    end else begin
      out_ready = out_valid;
    end
  endtask

  // every output comes from a flop, so none may move between edges when the inputs change at the falling edge
  initial begin
    logic [434:0] sample;
    wait (probe_outputs);
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      sample = {load_ready, out_valid, out_data, out_keep, out_last, out_seq, done_valid, done_seq, done_crc,
                done_crc_stored, done_crc_error, done_error, done_next, done_bytes, stat_};
      @(negedge clk);
      #(period_ns / 4.0);
      sample ^= {load_ready, out_valid, out_data, out_keep, out_last, out_seq, done_valid, done_seq, done_crc,
                 done_crc_stored, done_crc_error, done_error, done_next, done_bytes, stat_};
      if (rst_n && sample != '0) begin
        fail($sformatf("outputs changed between clock edges, changed bits %h", sample));
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_complete();
    while (out_index < out_beats || done_index < done_records) begin
      @(negedge clk);
    end
    wait_cycles(20);
  endtask

  // sticky status against the records taken
  task automatic check_status(input string where);
    logic [15:0] expected;
    expected = {completed[7:0], last_code, 1'b0, sticky_crc, sticky_format, 1'b0};
    if (stat_[15:8] !== expected[15:8] || stat_[3:0] !== expected[3:0]
        || (last_code_known && stat_[7:4] !== expected[7:4])) begin
      fail($sformatf("%s: status %h, expected %h", where, stat_, expected));
    end
  endtask

  task automatic pulse_clear();
    @(negedge clk);
    ctl_clear = 1'b1;
    @(negedge clk);
    ctl_clear = 1'b0;
  endtask

  task automatic clear_and_check();
    pulse_clear();
    wait_cycles(4);
    completed = 0;
    sticky_format = 0;
    sticky_crc = 0;
    last_code_known = 0;
    check_status("after clear");
  endtask

  task automatic reset_lane(input int length);
    @(negedge clk);
    load_generation++;
    rst_n = 1'b0;
    idle_load();
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic run_case(input string name);
    read_case(name);
    restart_expectations();
    send_blocks();
    wait_complete();
    check_status({name, " after traffic"});
  endtask

  // tests
  task automatic test_workload();
    int worst;
    int interval;
    run_case(case_name);
    worst = 0;
    for (int i = 1; i < done_records; i++) begin
      interval = done_cycle[i] - done_cycle[i - 1];
      if (interval > worst) begin
        worst = interval;
      end
    end
    if (done_records < 3) begin
      fail("the workload needs at least three blocks to reach steady state");
    end
    note($sformatf("first block completed after %0d cycles", done_cycle[0] - block_start_cycle_zero));
    note($sformatf("FIGURE block_cycles %0d", worst));
  endtask

  task automatic test_errors();
    run_case(case_name);
    if (!sticky_format) begin
      fail("the error case holds no block with a format error");
    end
    clear_and_check();
  endtask

  task automatic test_backpressure();
    out_ready_pct = 40 + $urandom_range(40);
    done_ready_pct = 20 + $urandom_range(60);
    load_gap_pct = $urandom_range(30);
    last_hold_pct = 50;
    probe_outputs = 1;
    note($sformatf("out_ready %0d%%, done_ready %0d%%, load gaps %0d%%", out_ready_pct, done_ready_pct, load_gap_pct));
    run_case(case_name);
    run_case("lane_errors");
    clear_and_check();
    note($sformatf("%0d records taken while the block's last beat was held", last_holds));
    if (last_holds == 0) begin
      fail("no last beat was held");
    end
  endtask

  task automatic test_reset();
    int stop_at;

    // first reset while the first blocks load or decode
    read_case(case_name);
    restart_expectations();
    stop_at = cycle + 20 + $urandom_range(3000);
    fork
      send_blocks();
    join_none
    while (cycle < stop_at) begin
      @(negedge clk);
    end
    note($sformatf("reset at cycle %0d after %0d words, %0d beats, %0d records", cycle, load_index, out_index, done_index));
    reset_lane(RESET_CYCLES);
    check_after_reset();
    restart_status();

    // second reset while a block is sent
    restart_expectations();
    fork
      send_blocks();
    join_none
    stop_at = 1 + $urandom_range(40);
    while (out_index < stop_at && out_index < out_beats) begin
      @(negedge clk);
    end
    wait_cycles($urandom_range(3));
    note($sformatf("reset at cycle %0d after %0d words, %0d beats, %0d records", cycle, load_index, out_index, done_index));
    reset_lane(RESET_CYCLES);
    check_after_reset();

    // whole case after a reset, the first block as soon as the lane takes it
    restart_expectations();
    restart_status();
    while (!load_ready) begin
      @(negedge clk);
    end
    note($sformatf("load_ready rose %0d cycles after the reset ended", cycle - release_cycle));
    send_blocks();
    wait_complete();
    check_status("after reset and traffic");
  endtask

  task automatic check_after_reset();
    // the lane's registered copy of rst_n takes one more edge
    wait_cycles(2);
    if (out_valid || done_valid) begin
      fail("output or record still valid after the reset");
    end
    if (stat_ !== 16'd0) begin
      fail($sformatf("status %h after the reset", stat_));
    end
  endtask

  // each block is sent twice: the first pass times its record, the second pulses the clear a few cycles around it
  task automatic test_clear();
    int first_word;
    int first_beat;
    int first_record;
    int start;
    int latency;
    int offset;
    logic [127:0] record;
    logic [15:0] status;
    int counted_after;
    counted_after = 0;
    read_case(case_name);
    restart_expectations();
    while (load_index < load_words) begin
      first_word = load_index;
      first_beat = out_index;
      first_record = done_index;
      record = done_file[first_record];
      start = cycle;
      send_block(load_generation);
      while (done_index == first_record) begin
        @(negedge clk);
      end
      latency = cycle - start;
      wait_block(record);
      pulse_clear();
      wait_cycles(4);

      load_index = first_word;
      out_index = first_beat;
      done_index = first_record;
      records_taken--;
      blocks_started--;
      offset = latency - 4 + $urandom_range(6);
      start = cycle;
      fork
        send_block(load_generation);
        begin
          while (cycle - start < offset) begin
            @(negedge clk);
          end
          ctl_clear = 1'b1;
          @(negedge clk);
          ctl_clear = 1'b0;
        end
      join
      while (done_index == first_record) begin
        @(negedge clk);
      end
      wait_block(record);

      // a clear in the completion cycle counts the block after the clear
      status = stat_;
      counted_after += int'(status[8]);
      if (status[15:8] > 8'd1) begin
        fail($sformatf("status %h counts %0d blocks after a clear", status, status[15:8]));
      end
      if (status[1] !== (status[8] && record[68:65] != 4'd0)) begin
        fail($sformatf("status %h: format bit disagrees with the count for error %0d", status, record[68:65]));
      end
      if (status[2] !== (status[8] && record[64])) begin
        fail($sformatf("status %h: crc bit disagrees with the count", status));
      end
      pulse_clear();
      wait_cycles(4);
      if (stat_[3:0] !== 4'd0 || stat_[15:8] !== 8'd0) begin
        fail($sformatf("status %h after a clear", stat_));
      end
    end
    wait_complete();
    note($sformatf("%0d of %0d blocks counted after a clear near their record", counted_after, done_records));
    if (counted_after == 0 || counted_after == done_records) begin
      fail("the clears did not fall on both sides of the completion");
    end
  endtask

  task automatic test_runs();
    stall_schedule = 1;
    stall_left = 0;
    stall_index = 0;
    stall_last_offered = 0;
    for (int p = 0; p < 6; p++) begin
      stall_count[p] = 0;
    end
    probe_outputs = 1;
    run_case(case_name);
    note($sformatf("stalls by position: %0d %0d %0d %0d %0d %0d", stall_count[0], stall_count[1], stall_count[2],
                   stall_count[3], stall_count[4], stall_count[5]));
    for (int p = 0; p < 5; p++) begin
      if (stall_count[p] < 40) begin
        fail($sformatf("only %0d stalls at position %0d, fewer than the 40 lengths", stall_count[p], p));
      end
    end
  endtask

  task automatic wait_block(input logic [127:0] record);
    while (out_index < out_beats && out_file[out_index][303:288] == record[110:95]) begin
      @(negedge clk);
    end
    wait_cycles(10);
  endtask

  initial begin
    last_activity = 0;
    load_generation = 0;
    release_cycle = 0;
    reset_guard = 3;
    out_pending = 0;
    done_pending = 0;
    out_held = '0;
    done_held = '0;
    out_ready_pct = 100;
    done_ready_pct = 100;
    load_gap_pct = 0;
    last_hold_pct = 0;
    last_holds = 0;
    ready_low_seen = 1;
    block_start_cycle = 0;
    block_start_cycle_zero = 0;
    rst_n = 1'b0;
    ctl_clear = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    out_ready = 1'b1;
    done_ready = 1'b1;
    idle_load();
    restart_expectations();
    restart_status();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name == "backpressure" || test_name == "reset" ? "lane_workload"
                : test_name == "clear" ? "lane_errors" : {"lane_", test_name};
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    void'($urandom(seed));
    note($sformatf("test %s, case %s, seed %0d, period %0.3f ns", test_name, case_name, seed, period_ns));

    // power-on reset
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    started = 1;
    last_activity = cycle;
    block_start_cycle_zero = cycle;

    case (test_name)
      "workload": test_workload();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "clear": test_clear();
      "caps", "marks", "expand", "minimum", "tables", "lengths": run_case(case_name);
      "runs": test_runs();
      default: fail({"unknown test ", test_name});
    endcase

    if (out_index != out_beats || done_index != done_records) begin
      fail("expected beats or records left over");
    end
    finish_run();
  end

endmodule
