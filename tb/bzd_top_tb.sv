module bzd_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int INGRESS_DEPTH = 65536;
  localparam int EGRESS_DEPTH = 32768;
  localparam int STREAM_DEPTH = 256;
  localparam int CYCLE_LIMIT = 3000000;
  localparam int IDLE_LIMIT = 80000;
  localparam int FAIL_LIMIT = 20;
  localparam int CSR_ACK_LIMIT = 12;
  localparam int CSR_RESET_LIMIT = 400;
  localparam int HOLD_LIMIT = 20000;
  localparam int SHARE_SPREAD = 2;
  localparam int SHARE_MIN_BEATS = 32;
  localparam int HOLD_CYCLES = 4000;
  localparam int PAUSE_CYCLES = 1500;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_STREAMS = 8'h0C;
  localparam logic [7:0] ADDR_BLOCKS = 8'h10;
  localparam logic [7:0] ADDR_ERRORS = 8'h14;
  localparam logic [7:0] ADDR_LANE = 8'h20;
  localparam logic [23:0] ID_CODE = 24'h425A44;
  localparam logic [1:0] BEAT_DATA = 2'd0;
  localparam logic [1:0] BEAT_BLOCK = 2'd1;
  localparam logic [1:0] BEAT_STREAM = 2'd2;

  logic         core_clk;
  logic         core_rst_n;
  logic         csr_clk;
  logic         csr_rst_n;
  logic [63:0]  s_axis_tdata;
  logic [7:0]   s_axis_tkeep;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [23:0]  m_axis_tuser;
  logic         m_axis_tready;
  logic         csr_req;
  logic         csr_write;
  logic [7:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  bzd_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .csr_clk       (csr_clk),
    .csr_rst_n     (csr_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // the lane count is taken from the ID register, so that the bench also runs on netlists without the package
  int           lanes;
  logic [31:0]  id_value;

  // case files
  logic [79:0]  ingress_file [INGRESS_DEPTH];
  logic [319:0] egress_file [EGRESS_DEPTH];
  int           ingress_beats;
  int           egress_beats;

  // expected beats by sequence number
  int           block_next [65536];
  int           block_stop [65536];
  int           last_data_beat [65536];
  int           data_taken [65536];
  int           stream_entry [STREAM_DEPTH];
  bit           stream_matched [STREAM_DEPTH];
  int           streams;
  int           case_blocks;
  int           egress_matched;

  // order rules, by sequence number since the last core reset
  bit           final_seen [65536];

  // run state
  string        test_name;
  string        case_name;
  int           seed;
  real          period_ns = 0.0;
  real          csr_period_ns = 0.0;
  int           failures = 0;
  bit           finished = 0;
  int           cycle = 0;
  int           last_activity;
  bit           started = 0;
  int           reset_guard;

  // ingress driver
  bit           ingress_run;
  int           ingress_index;
  bit           ingress_moved;
  int           ingress_gap_pct;
  int           first_ingress_cycle;
  bit           enable_off;
  bit           enable_write_pending;
  int           ingress_stop_cycle;
  int           ingress_limit;

  // egress ready
  int           egress_ready_pct;
  bit           egress_bursts;
  bit           egress_stalled;
  bit           egress_hold;
  int           egress_pending;
  logic [312:0] egress_held;

  // egress measurements
  int           first_final_cycle;
  int           first_data_cycle;
  int           last_data_cycle;
  longint       data_bytes;

  // counters seen at the egress since the last clear or core reset
  int           seen_blocks;
  int           seen_format;
  int           seen_crc;
  int           seen_streams_good;
  int           seen_streams_bad;
  bit           seen_codes [16];
  bit           cleared_since_reset;

  // block status beats of the current group of the lanes case
  int           group_blocks;
  int           group_format;
  int           group_crc;
  int           group_code;
  bit           group_mixed;

  // register port
  bit           csr_lock;
  int           csr_generation;
  int           core_generation;
  logic [31:0]  last_read;
  bit           reading;
  realtime      ack_time;
  realtime      core_reset_start;
  realtime      core_reset_end;
  realtime      csr_reset_start;
  int           csr_reset_edges;
  bit           csr_ack_before;
  bit           csr_req_before;

  // status polling
  bit           probe_outputs = 0;
  bit           poll_run;
  bit           poll_done;
  int           poll_reads;
  int           poll_max_busy;
  bit           poll_window;
  bit           poll_check_idle;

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

  // clocks, the register clock from a random phase
  initial begin
    core_clk = 1'b0;
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    csr_clk = 1'b0;
    wait (csr_period_ns > 0.0);
    #(csr_period_ns * real'($urandom_range(999)) / 1000.0);
    forever begin
      #(csr_period_ns / 2.0);
      csr_clk = ~csr_clk;
    end
  end

  // case loading
  task automatic read_case(input string name);
    string dir;
    int stream_count;
    logic [1:0] kind;
    logic [15:0] seq;
    dir = {"tests/cases/", name, "/"};
    for (int i = 0; i < INGRESS_DEPTH; i++) begin
      ingress_file[i] = '1;
    end
    for (int i = 0; i < EGRESS_DEPTH; i++) begin
      egress_file[i] = '1;
    end
    $readmemh({dir, "ingress.hex"}, ingress_file);
    $readmemh({dir, "egress.hex"}, egress_file);

    ingress_beats = -1;
    for (int i = 0; i < INGRESS_DEPTH && ingress_beats < 0; i++) begin
      if (ingress_file[i] == {1'b1, 79'd0}) begin
        ingress_beats = i;
      end
    end
    egress_beats = -1;
    for (int i = 0; i < EGRESS_DEPTH && egress_beats < 0; i++) begin
      if (egress_file[i] == {1'b1, 319'd0}) begin
        egress_beats = i;
      end
    end
    if (ingress_beats <= 0 || egress_beats <= 0) begin
      fail($sformatf("case %s is missing or has no end record (ingress %0d, egress %0d)",
                     name, ingress_beats, egress_beats));
      finish_run();
    end

    for (int s = 0; s < 65536; s++) begin
      block_next[s] = 0;
      block_stop[s] = 0;
      last_data_beat[s] = -1;
      data_taken[s] = 0;
    end
    stream_count = 0;
    case_blocks = 0;
    for (int i = 0; i < egress_beats; i++) begin
      kind = egress_file[i][305:304];
      seq = egress_file[i][303:288];
      if (kind == BEAT_STREAM) begin
        if (stream_count < STREAM_DEPTH) begin
          stream_entry[stream_count] = i;
          stream_matched[stream_count] = 0;
        end
        stream_count++;
      end else begin
        if (block_stop[seq] == 0) begin
          block_next[seq] = i;
          case_blocks++;
        end else if (block_stop[seq] != i) begin
          fail($sformatf("case %s: beats of block %0d are not together", name, seq));
        end
        block_stop[seq] = i + 1;
      end
    end
    if (stream_count > STREAM_DEPTH) begin
      fail($sformatf("case %s has more than %0d stream beats", name, STREAM_DEPTH));
    end
    streams = stream_count;
    egress_matched = 0;
    note($sformatf("case %s: %0d ingress beats, %0d egress beats, %0d blocks, %0d streams",
                   name, ingress_beats, egress_beats, case_blocks, streams));
  endtask

  // egress beat against its block's expected head
  task automatic check_egress();
    logic [319:0] expected;
    logic [255:0] mask;
    logic [1:0] kind;
    logic [15:0] seq;
    logic [15:0] count;
    int index;
    int candidate;
    bit found;
    kind = m_axis_tuser[17:16];
    seq = m_axis_tuser[15:0];

    // streams without blocks share their sequence number with a neighbour, and their beats may come in either order
    if (kind == BEAT_STREAM) begin
      found = 0;
      candidate = -1;
      for (int i = 0; i < streams && i < STREAM_DEPTH && !found; i++) begin
        if (!stream_matched[i] && egress_file[stream_entry[i]][303:288] == seq) begin
          if (candidate < 0) begin
            candidate = i;
          end
          if (egress_file[stream_entry[i]][312:0] == {m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata}) begin
            found = 1;
            candidate = i;
          end
        end
      end
      found = candidate >= 0;
      if (found) begin
        stream_matched[candidate] = 1;
        index = stream_entry[candidate];
      end
      if (!found) begin
        fail($sformatf("unexpected stream beat next seq %0d data %h", seq, m_axis_tdata[95:0]));
        return;
      end
      count = m_axis_tdata[79:64];
      for (int b = 1; b <= int'(count); b++) begin
        assert (final_seen[16'(seq - 16'(b))])
        else fail($sformatf("stream beat before the final beat of its block %0d", 16'(seq - 16'(b))));
      end
      if (m_axis_tdata[83:80] == 4'd0) begin
        seen_streams_good++;
      end else begin
        seen_streams_bad++;
      end
    end else begin
      if (block_next[seq] >= block_stop[seq]) begin
        fail($sformatf("unexpected beat of block %0d kind %0d keep %h", seq, kind, m_axis_tkeep));
        return;
      end
      index = block_next[seq];
      block_next[seq]++;
      if (seq >= 16'd16) begin
        assert (final_seen[seq - 16'd16])
        else fail($sformatf("beat of block %0d before the final beat of block %0d", seq, seq - 16'd16));
      end
      if (kind == BEAT_BLOCK) begin
        final_seen[seq] = 1;
        seen_blocks++;
        if (m_axis_tuser[19]) begin
          seen_format++;
          seen_codes[m_axis_tdata[67:64]] = 1;
        end
        if (m_axis_tuser[18]) begin
          seen_crc++;
        end
        group_blocks++;
        if (m_axis_tuser[19]) begin
          if (group_format > 0 && group_code != int'(m_axis_tdata[67:64])) begin
            group_mixed = 1;
          end
          group_code = int'(m_axis_tdata[67:64]);
          group_format++;
        end
        if (m_axis_tuser[18]) begin
          group_crc++;
        end
        if (first_final_cycle < 0) begin
          first_final_cycle = cycle;
        end
      end else begin
        if (block_next[seq] >= block_stop[seq] - 1) begin
          last_data_beat[seq] = egress_matched;
        end
        data_taken[seq]++;
        for (int b = 0; b < 32; b++) begin
          data_bytes += longint'(m_axis_tkeep[b]);
        end
        if (first_data_cycle < 0) begin
          first_data_cycle = cycle;
        end
        last_data_cycle = cycle;
      end
    end

    expected = egress_file[index];
    if (kind == BEAT_DATA) begin
      for (int b = 0; b < 32; b++) begin
        mask[8 * b +: 8] = {8{expected[256 + b]}};
      end
    end else begin
      mask = '1;
    end
    if (m_axis_tlast !== expected[312] || m_axis_tuser !== expected[311:288] || m_axis_tkeep !== expected[287:256]
        || (m_axis_tdata & mask) !== (expected[255:0] & mask)) begin
      fail($sformatf("egress beat %0d: got last %0d user %h keep %h data %h, expected last %0d user %h keep %h data %h",
                     index, m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata,
                     expected[312], expected[311:288], expected[287:256], expected[255:0]));
    end
    egress_matched++;
  endtask

  // checks at each core edge
  always @(posedge core_clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit reached");
      finish_run();
    end
    if (started && ingress_run && cycle - last_activity > IDLE_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (ingress %0d of %0d, egress %0d of %0d)",
                     IDLE_LIMIT, ingress_index, ingress_beats, egress_matched, egress_beats));
      finish_run();
    end

    if (!core_rst_n) begin
      reset_guard = 2;
    end else if (reset_guard > 0) begin
      reset_guard--;
    end

    if (started && !core_rst_n) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        fail("s_axis_tready or m_axis_tvalid high during the core reset");
      end
    end

    if (started && core_rst_n) begin
      if (egress_pending > 0 && reset_guard == 0) begin
        if (!m_axis_tvalid) begin
          fail("m_axis_tvalid fell before the beat was taken");
        end else if ({m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata} !== egress_held) begin
          fail("egress beat changed before it was taken");
        end
      end
      if (enable_off && s_axis_tready) begin
        fail("s_axis_tready is high while CTRL.enable is 0");
      end
      if (s_axis_tvalid && s_axis_tready) begin
        last_activity = cycle;
        if (first_ingress_cycle < 0) begin
          first_ingress_cycle = cycle;
        end
        if (cycle > ingress_stop_cycle) begin
          fail("ingress beat taken after CTRL.enable was cleared");
        end
        ingress_index++;
        ingress_moved = 1;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        last_activity = cycle;
        check_egress();
      end
    end

    egress_pending = m_axis_tvalid && !m_axis_tready ? 1 : 0;
    egress_held = {m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata};
  end

  // ingress beats and egress ready, driven on falling edges
  task automatic drive_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic drive_beat(input int index);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = ingress_file[index][63:0];
    s_axis_tkeep = ingress_file[index][71:64];
    s_axis_tlast = ingress_file[index][72];
  endtask

  always @(negedge core_clk) begin
    if (!ingress_run || ingress_index >= ingress_beats || ingress_index >= ingress_limit) begin
      drive_idle();
    end else if (s_axis_tvalid && !ingress_moved) begin
      drive_beat(ingress_index);
    end else if (ingress_gap_pct > 0 && $urandom_range(99) < ingress_gap_pct) begin
      drive_idle();
    end else begin
      drive_beat(ingress_index);
    end
    ingress_moved = 0;

    if (egress_bursts) begin
      if ($urandom_range(999) < (egress_stalled ? 10 : 2)) begin
        egress_stalled = !egress_stalled;
      end
    end else begin
      egress_stalled = 0;
    end
    m_axis_tready = !egress_hold && !egress_stalled
                    && (egress_ready_pct >= 100 || $urandom_range(99) < egress_ready_pct);
  end

  // outputs come from flops, so none may move between its clock's edges when the inputs change
  initial begin
    logic [314:0] sample;
    wait (probe_outputs);
    while (probe_outputs) begin
      @(posedge core_clk);
      #(period_ns / 4.0);
      sample = {s_axis_tready, m_axis_tvalid, m_axis_tvalid ? {m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata} : 313'd0};
      @(negedge core_clk);
      #(period_ns / 4.0);
      if (sample !== {s_axis_tready, m_axis_tvalid,
                      m_axis_tvalid ? {m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata} : 313'd0}) begin
        fail("an egress or ingress output changed between core_clk edges");
      end
    end
  end

  initial begin
    logic [32:0] sample;
    wait (probe_outputs);
    while (probe_outputs) begin
      @(posedge csr_clk);
      #(csr_period_ns / 4.0);
      sample = {csr_ack, csr_rdata};
      @(negedge csr_clk);
      #(csr_period_ns / 4.0);
      if (sample !== {csr_ack, csr_rdata}) begin
        fail("a register port output changed between csr_clk edges");
      end
    end
  end

  // register port monitor
  always @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      if (started && csr_reset_edges > 0 && (csr_ack !== 1'b0 || csr_rdata !== 32'd0)) begin
        fail($sformatf("csr_ack %0d csr_rdata %h after a csr_clk edge in the register reset", csr_ack, csr_rdata));
      end
      csr_reset_edges++;
    end else if (started) begin
      if (csr_ack && !csr_ack_before && !csr_req && !csr_req_before) begin
        fail("csr_ack rose without a request");
      end
      if (!reading && csr_rdata !== last_read) begin
        fail($sformatf("csr_rdata changed to %h outside a read, last read %h", csr_rdata, last_read));
      end
    end
    csr_ack_before = csr_ack;
    csr_req_before = csr_req;
  end

  // one four-phase transfer, status 1 when a register reset abandons it
  task automatic csr_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output int status);
    int generation;
    int core_seen;
    int count;
    bit acked;
    while (csr_lock) begin
      @(negedge csr_clk);
    end
    csr_lock = 1;
    rdata = '0;
    status = 0;
    generation = csr_generation;
    do begin
      @(negedge csr_clk);
    end while (csr_ack && generation == csr_generation);
    if (generation != csr_generation) begin
      status = 1;
      csr_lock = 0;
      return;
    end

    core_seen = core_generation;
    if (write && address[7:2] == ADDR_CTRL[7:2] && data[0]) begin
      enable_off = 0;
      enable_write_pending = 1;
    end
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    reading = !write;
    count = 0;
    acked = 0;
    while (!acked) begin
      @(posedge csr_clk);
      if (generation != csr_generation) begin
        status = 1;
        reading = 0;
        enable_write_pending = 0;
        csr_lock = 0;
        return;
      end
      if (csr_ack) begin
        acked = 1;
        ack_time = $realtime;
        rdata = csr_rdata;
        if (!write) begin
          last_read = csr_rdata;
        end
      end else begin
        count++;
        if (count > (core_seen == core_generation && !core_reset_active() ? CSR_ACK_LIMIT : CSR_RESET_LIMIT)) begin
          fail($sformatf("csr_ack did not rise %0d csr_clk cycles after the request to %h", count, address));
          csr_req = 1'b0;
          reading = 0;
          enable_write_pending = 0;
          csr_lock = 0;
          status = 2;
          return;
        end
      end
    end
    reading = 0;

    @(negedge csr_clk);
    if (generation != csr_generation) begin
      status = 1;
      enable_write_pending = 0;
      csr_lock = 0;
      return;
    end
    csr_req = 1'b0;
    count = 0;
    while (csr_ack) begin
      @(posedge csr_clk);
      if (generation != csr_generation) begin
        break;
      end
      if (csr_ack) begin
        count++;
        if (count > (core_seen == core_generation ? CSR_ACK_LIMIT : CSR_RESET_LIMIT)) begin
          fail($sformatf("csr_ack did not fall %0d csr_clk cycles after the request fell", count));
          break;
        end
      end
    end
    if (write && address[7:2] == ADDR_CTRL[7:2]) begin
      enable_write_pending = 0;
      if (!data[0] && generation == csr_generation) begin
        enable_off = 1;
      end
    end
    csr_lock = 0;
  endtask

  function automatic bit core_reset_active();
    return !core_rst_n;
  endfunction

  task automatic csr_read(input logic [7:0] address, output logic [31:0] data);
    int status;
    csr_transfer(0, address, 32'd0, data, status);
    if (status != 0) begin
      fail($sformatf("read of %h did not complete", address));
    end
  endtask

  task automatic csr_write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int status;
    csr_transfer(1, address, data, unused, status);
    if (status != 0) begin
      fail($sformatf("write of %h did not complete", address));
    end
    if (address[7:2] == ADDR_CTRL[7:2] && data[1]) begin
      clear_seen();
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    csr_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic clear_seen();
    seen_blocks = 0;
    seen_format = 0;
    seen_crc = 0;
    seen_streams_good = 0;
    seen_streams_bad = 0;
    cleared_since_reset = 1;
  endtask

  task automatic reset_model();
    for (int s = 0; s < 65536; s++) begin
      final_seen[s] = 0;
    end
    for (int c = 0; c < 16; c++) begin
      seen_codes[c] = 0;
    end
    clear_seen();
    cleared_since_reset = 0;
    enable_off = !enable_write_pending;
    ingress_stop_cycle = CYCLE_LIMIT + 1;
  endtask

  // minimum reset lengths at the running clocks
  function automatic real core_reset_ns();
    return 16.0 * period_ns > 4.0 * csr_period_ns ? 16.0 * period_ns : 4.0 * csr_period_ns;
  endfunction

  function automatic real csr_reset_ns();
    return 4.0 * period_ns > 4.0 * csr_period_ns ? 4.0 * period_ns : 4.0 * csr_period_ns;
  endfunction

  task automatic assert_core_reset();
    core_generation++;
    ingress_run = 0;
    core_rst_n = 1'b0;
    core_reset_start = $realtime;
    reset_model();
  endtask

  task automatic assert_csr_reset();
    csr_generation++;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    reading = 0;
    csr_lock = 0;
    last_read = '0;
    csr_reset_edges = 0;
    csr_rst_n = 1'b0;
    csr_reset_start = $realtime;
  endtask

  task automatic pulse_reset(input bit core, input bit csr);
    real length;
    length = 0.0;
    if (core) begin
      assert_core_reset();
      length = core_reset_ns();
    end
    if (csr) begin
      assert_csr_reset();
      if (csr_reset_ns() > length) begin
        length = csr_reset_ns();
      end
    end
    #(length);
    if (core) begin
      core_rst_n = 1'b1;
      core_reset_end = $realtime;
    end
    if (csr) begin
      csr_rst_n = 1'b1;
    end
  endtask

  // traffic
  task automatic start_traffic(input string name);
    read_case(name);
    first_final_cycle = -1;
    first_data_cycle = -1;
    last_data_cycle = -1;
    data_bytes = 0;
    first_ingress_cycle = -1;
    ingress_index = 0;
    ingress_limit = INGRESS_DEPTH;
    ingress_moved = 0;
    last_activity = cycle;
    ingress_run = 1;
  endtask

  task automatic wait_traffic();
    int generation;
    generation = core_generation;
    while ((egress_matched < egress_beats || ingress_index < ingress_beats) && generation == core_generation) begin
      @(negedge core_clk);
    end
    repeat (50) @(negedge core_clk);
    ingress_run = 0;
  endtask

  task automatic enable_ingress();
    csr_write_register(ADDR_CTRL, 32'd1);
  endtask

  task automatic run_traffic(input string name);
    start_traffic(name);
    wait_traffic();
    if (egress_matched != egress_beats) begin
      fail($sformatf("%s: %0d of %0d egress beats arrived", name, egress_matched, egress_beats));
    end
  endtask

  // registers against the beats seen since the last clear or reset
  task automatic check_registers(input string what);
    logic [31:0] value;
    int lane_blocks;
    bit lane_format;
    bit lane_crc;
    expect_register(ADDR_ID, id_value, what);
    expect_register(ADDR_STATUS, 32'd1, {what, ", idle status"});
    expect_register(ADDR_STREAMS, {16'(seen_streams_bad), 16'(seen_streams_good)}, {what, ", streams"});
    expect_register(ADDR_BLOCKS, 32'(seen_blocks), {what, ", blocks"});
    expect_register(ADDR_ERRORS, {16'(seen_crc), 16'(seen_format)}, {what, ", errors"});
    lane_blocks = 0;
    lane_format = 0;
    lane_crc = 0;
    for (int i = 0; i < lanes; i++) begin
      csr_read(ADDR_LANE + 8'(4 * i), value);
      lane_blocks += int'(value[15:8]);
      lane_format |= value[1];
      lane_crc |= value[2];
      if (value[31:16] !== 16'd0 || value[3] !== 1'b0 || value[0] !== 1'b0) begin
        fail($sformatf("%s: lane %0d status %h has busy or reserved bits set", what, i, value));
      end
      if (value[1] && (value[7:4] == 4'd0 || !seen_codes[value[7:4]])) begin
        fail($sformatf("%s: lane %0d status %h gives an error code that no block had", what, i, value));
      end
      if (!cleared_since_reset && !value[1] && value[7:4] !== 4'd0) begin
        fail($sformatf("%s: lane %0d status %h gives an error code without the error bit", what, i, value));
      end
    end
    if (lane_blocks % 256 != seen_blocks % 256) begin
      fail($sformatf("%s: lane block counts add up to %0d, expected %0d modulo 256", what, lane_blocks, seen_blocks));
    end
    if (lane_format != (seen_format > 0) || lane_crc != (seen_crc > 0)) begin
      fail($sformatf("%s: lane error bits %0d %0d, expected %0d %0d", what, lane_format, lane_crc,
                     seen_format > 0, seen_crc > 0));
    end
  endtask

  // status polling beside the traffic
  task automatic poll_status();
    logic [31:0] value;
    int busy;
    bit busy_at_request;
    poll_done = 0;
    while (poll_run) begin
      busy_at_request = first_ingress_cycle >= 0 && cycle - first_ingress_cycle > 50;
      csr_read(ADDR_STATUS, value);
      poll_reads++;
      busy = 0;
      for (int i = 0; i < 8; i++) begin
        busy += int'(value[8 + i]);
      end
      if (busy > poll_max_busy) begin
        poll_max_busy = busy;
      end
      if (value[1]) begin
        poll_window = 1;
      end
      if ((value & ~32'h0000_FF03) != 32'd0 || (lanes < 8 && (value[15:8] >> lanes) != 8'd0)) begin
        fail($sformatf("status %h has reserved bits set", value));
      end
      if (poll_check_idle && poll_run && value[0] && egress_matched < egress_beats && busy_at_request) begin
        fail($sformatf("status %h reads idle while blocks are outstanding", value));
      end
      repeat ($urandom_range(8)) @(negedge csr_clk);
    end
    poll_done = 1;
  endtask

  task automatic start_polling(input bit check_idle);
    poll_run = 1;
    poll_reads = 0;
    poll_max_busy = 0;
    poll_window = 0;
    poll_check_idle = check_idle;
    fork
      poll_status();
    join_none
  endtask

  task automatic stop_polling();
    poll_run = 0;
    wait (poll_done);
  endtask

  // tests
  task automatic test_workload();
    logic [31:0] id;
    int window_start;
    int window_end;
    longint window_bytes;
    longint rate;
    csr_read(ADDR_ID, id);
    note($sformatf("FIGURE lanes %0d", id[7:0]));
    enable_ingress();
    start_polling(1);
    start_traffic(case_name);

    // the busy window runs from the first final beat until the ingress has taken its last beat
    while (first_final_cycle < 0 && ingress_index < ingress_beats) begin
      @(negedge core_clk);
    end
    window_start = cycle;
    window_bytes = data_bytes;
    while (ingress_index < ingress_beats) begin
      @(negedge core_clk);
    end
    window_end = cycle;
    window_bytes = data_bytes - window_bytes;
    wait_traffic();
    stop_polling();
    if (egress_matched != egress_beats) begin
      fail($sformatf("%0d of %0d egress beats arrived", egress_matched, egress_beats));
    end
    if (window_end - window_start < 2000) begin
      note($sformatf("busy window of %0d cycles is short, measuring from the first to the last data beat",
                     window_end - window_start));
      window_start = first_data_cycle;
      window_end = last_data_cycle;
      window_bytes = data_bytes;
    end
    note($sformatf("busy window cycles %0d to %0d, %0d bytes, %0d status reads, at most %0d lanes busy",
                   window_start, window_end, window_bytes, poll_reads, poll_max_busy));
    if (poll_max_busy < lanes) begin
      fail($sformatf("at most %0d of %0d lanes were seen busy", poll_max_busy, lanes));
    end
    rate = window_bytes * 1000 / (longint'(window_end) - longint'(window_start));
    note($sformatf("FIGURE egress_bytes_per_kcycle %0d", rate));

    // busy lanes must give at least 0.25 output bytes per cycle each
    if (rate < longint'(250 * lanes)) begin
      fail($sformatf("%0d egress bytes per 1,000 cycles, below %0d for %0d lanes", rate, 250 * lanes, lanes));
    end
    check_registers("after the workload");
  endtask

  task automatic test_traffic(input bit expect_window);
    enable_ingress();
    start_polling(0);
    run_traffic(case_name);
    stop_polling();
    if (expect_window && !poll_window) begin
      fail("the reorder window was never seen holding the ingress");
    end
    check_registers({"after ", case_name});
  endtask

  task automatic test_backpressure();
    ingress_gap_pct = $urandom_range(40);
    egress_ready_pct = 30 + $urandom_range(60);
    egress_bursts = 1;
    note($sformatf("ingress gaps %0d%%, egress ready %0d%% with stalls", ingress_gap_pct, egress_ready_pct));
    probe_outputs = 1;
    enable_ingress();
    start_polling(0);

    // the probes between edges slow the simulation, so they watch only the first part of the traffic
    start_traffic(case_name);
    repeat (5000) @(negedge core_clk);
    probe_outputs = 0;
    wait_traffic();
    stop_polling();
    if (egress_matched != egress_beats) begin
      fail($sformatf("%0d of %0d egress beats arrived", egress_matched, egress_beats));
    end
    check_registers("after backpressure");
  endtask

  task automatic test_csr();
    logic [31:0] value;
    int at_request [5];
    int at_ack [5];
    int status;
    int hold_until;
    int held_at;
    int taken_at;

    // reset values
    expect_register(ADDR_ID, id_value, "after reset");
    expect_register(ADDR_CTRL, 32'd0, "after reset");
    csr_read(ADDR_STATUS, value);
    if (value[31:1] !== 31'd0) begin
      fail($sformatf("STATUS reads %h after reset", value));
    end
    note($sformatf("STATUS after reset %h", value));
    check_cleared("after reset");

    // control, with the byte offset bits ignored
    csr_write_register(ADDR_CTRL + 8'd3, 32'hFFFF_FFFD);
    expect_register(ADDR_CTRL + 8'd2, 32'd1, "enable with reserved bits written");
    csr_write_register(ADDR_CTRL + 8'd1, 32'd0);
    expect_register(ADDR_CTRL, 32'd0, "enable cleared");
    for (int a = 1; a < 4; a++) begin
      expect_register(8'(a), id_value, "ID with byte offset bits");
    end
    enable_ingress();
    start_traffic(case_name);

    // enable off in mid-traffic stops the ingress and lets taken blocks finish
    while (ingress_index < ingress_beats / 3) begin
      @(negedge core_clk);
    end
    csr_transfer(1, ADDR_CTRL, 32'd0, value, status);
    if (status != 0) begin
      fail("enable write in traffic did not complete");
    end
    ingress_stop_cycle = cycle + 2;
    hold_until = cycle + 800;
    held_at = ingress_index;
    taken_at = egress_matched;
    while (cycle < hold_until) begin
      @(negedge core_clk);
    end
    note($sformatf("ingress held at beat %0d of %0d while %0d egress beats were taken", held_at, ingress_beats,
                   egress_matched - taken_at));
    if (held_at >= ingress_beats) begin
      fail("the ingress had ended before enable was cleared");
    end
    ingress_stop_cycle = CYCLE_LIMIT + 1;
    enable_ingress();

    // writes to read-only and unmapped addresses are ignored, also in traffic
    for (int a = 0; a < 256; a += 4) begin
      if (a != int'(ADDR_CTRL)) begin
        csr_write_register(8'(a + $urandom_range(3)), 32'hFFFF_FFFF);
      end
    end
    expect_register(ADDR_ID, id_value, "after writes");
    expect_register(ADDR_CTRL, 32'd1, "after writes elsewhere");
    expect_register(8'h18, 32'd0, "unmapped after writes");
    expect_register(8'h1C, 32'd0, "unmapped after writes");
    for (int a = int'(ADDR_LANE) + 4 * lanes; a < 256; a += 4) begin
      expect_register(8'(a + $urandom_range(3)), 32'd0, "unmapped after writes");
    end

    // a clear in mid-traffic, where events between request and acknowledge may fall on either side
    while (seen_blocks < case_blocks / 2 && egress_matched < egress_beats) begin
      @(negedge core_clk);
    end
    at_request = '{seen_blocks, seen_format, seen_crc, seen_streams_good, seen_streams_bad};
    csr_transfer(1, ADDR_CTRL, 32'd3, value, status);
    at_ack = '{seen_blocks, seen_format, seen_crc, seen_streams_good, seen_streams_bad};
    if (status != 0) begin
      fail("clear in traffic did not complete");
    end

    wait_traffic();
    if (egress_matched != egress_beats) begin
      fail($sformatf("%0d of %0d egress beats arrived", egress_matched, egress_beats));
    end

    csr_read(ADDR_BLOCKS, value);
    check_range("BLOCKS", int'(value), seen_blocks, at_request[0], at_ack[0]);
    csr_read(ADDR_ERRORS, value);
    check_range("ERRORS format", int'(value[15:0]), seen_format, at_request[1], at_ack[1]);
    check_range("ERRORS crc", int'(value[31:16]), seen_crc, at_request[2], at_ack[2]);
    csr_read(ADDR_STREAMS, value);
    check_range("STREAMS good", int'(value[15:0]), seen_streams_good, at_request[3], at_ack[3]);
    check_range("STREAMS bad", int'(value[31:16]), seen_streams_bad, at_request[4], at_ack[4]);
    expect_register(ADDR_STATUS, 32'd1, "idle after traffic");

    // clear at rest
    csr_write_register(ADDR_CTRL, 32'd3);
    expect_register(ADDR_CTRL, 32'd1, "clear reads as 0");
    check_cleared("after clear");
  endtask

  task automatic check_cleared(input string what);
    expect_register(ADDR_STREAMS, 32'd0, what);
    expect_register(ADDR_BLOCKS, 32'd0, what);
    expect_register(ADDR_ERRORS, 32'd0, what);
    for (int i = 0; i < lanes; i++) begin
      expect_register(ADDR_LANE + 8'(4 * i), 32'd0, what);
    end
  endtask

  task automatic check_range(input string what, input int value, input int total, input int at_request,
                             input int at_ack);
    if (value < total - at_ack || value > total - at_request) begin
      fail($sformatf("%s %0d after a clear in traffic, expected %0d to %0d", what, value, total - at_ack,
                     total - at_request));
    end
  endtask

  // the first beats of the packet, which the ingress must take on consecutive cycles
  task automatic open_packet(input int beats, input string what);
    int accepted [2];
    int taken;
    int give_up;
    ingress_limit = beats;
    taken = 0;
    give_up = cycle + HOLD_LIMIT;
    while (ingress_index < beats && cycle < give_up) begin
      @(negedge core_clk);
      if (ingress_index > taken) begin
        accepted[taken] = cycle;
        taken++;
      end
    end
    if (ingress_index != beats) begin
      fail($sformatf("%s: %0d of %0d opening beats taken", what, ingress_index, beats));
      finish_run();
    end
    if (beats == 2) begin
      note($sformatf("%s: opening beats taken at cycles %0d and %0d", what, accepted[0], accepted[1]));
      if (accepted[1] != accepted[0] + 1) begin
        fail($sformatf("%s: the second beat was taken %0d cycles after the first", what, accepted[1] - accepted[0]));
      end
    end else begin
      note($sformatf("%s: opening beat taken at cycle %0d", what, accepted[0]));
    end
  endtask

  // STATUS through a pause with the packet open
  task automatic expect_open(input string what);
    logic [31:0] value;
    logic [31:0] idle_value;
    int idle_cycle;
    int held_at;
    int pause_end;
    int reads;
    int idle_reads;
    held_at = ingress_index;
    pause_end = cycle + PAUSE_CYCLES;
    reads = 0;
    idle_reads = 0;
    idle_cycle = -1;
    idle_value = '0;
    while (cycle < pause_end) begin
      csr_read(ADDR_STATUS, value);
      reads++;
      if (value[0] !== 1'b0) begin
        if (idle_reads == 0) begin
          idle_value = value;
          idle_cycle = cycle;
        end
        idle_reads++;
      end
    end
    note($sformatf("%s: %0d STATUS reads over %0d cycles, %0d of them idle", what, reads, PAUSE_CYCLES, idle_reads));
    if (ingress_index != held_at) begin
      fail($sformatf("%s: %0d ingress beats taken during the pause", what, ingress_index - held_at));
    end
    if (idle_reads > 0) begin
      fail($sformatf("%s: STATUS read %h at cycle %0d, idle with the packet open (%0d of %0d reads)", what,
                     idle_value, idle_cycle, idle_reads, reads));
    end
  endtask

  // The source stops after the opening beats, or stays valid while CTRL.enable is 0. The write of 0 takes effect
  // only after its handshake, so the source waits for the acknowledge before it offers the third beat.
  task automatic idle_pass(input string name, input int opening, input bit by_enable, input string what);
    pulse_reset(1, 1);
    enable_ingress();
    start_traffic(name);
    ingress_limit = 0;
    if (ingress_file[0][72:0] !== {1'b0, 8'hFF, 64'h2659_4131_3968_5A42} || ingress_file[1][72:64] !== {1'b0, 8'hFF}
        || ingress_file[1][15:0] !== 16'h5953 || packet_end(0) != ingress_beats) begin
      fail($sformatf("case %s is not one packet that opens with BZh9 and the block magic", name));
      finish_run();
    end

    open_packet(opening, what);
    if (by_enable) begin
      csr_write_register(ADDR_CTRL, 32'd0);
      ingress_stop_cycle = cycle + 2;
      ingress_limit = ingress_beats;
    end
    expect_open(what);
    if (by_enable) begin
      ingress_stop_cycle = CYCLE_LIMIT + 1;
      enable_ingress();
    end

    ingress_limit = ingress_beats;
    wait_traffic();
    if (egress_matched != egress_beats) begin
      fail($sformatf("%s: %0d of %0d egress beats arrived", what, egress_matched, egress_beats));
    end
    check_registers({what, ", drained"});
  endtask

  // idle must stay 0 from the first beat of a packet until the packet has ended and its blocks have left
  task automatic test_idle(input string name);
    ingress_gap_pct = 0;
    egress_ready_pct = 100;
    egress_bursts = 0;
    egress_hold = 0;
    idle_pass(name, 1, 0, "paused after the first beat");
    idle_pass(name, 2, 0, "paused after the second beat");
    idle_pass(name, 2, 1, "enable cleared after the second beat");
  endtask

  // reset in mid-traffic and an access in the first cycle after it
  task automatic reset_in_traffic(input bit core, input bit csr);
    int stop_at;
    enable_ingress();
    start_traffic(case_name);
    stop_at = ingress_beats / 4 + $urandom_range(ingress_beats);
    while (ingress_index + egress_matched < stop_at) begin
      @(negedge core_clk);
    end
    #(period_ns * real'($urandom_range(999)) / 1000.0);
    note($sformatf("reset at cycle %0d after %0d ingress and %0d egress beats", cycle, ingress_index, egress_matched));
    pulse_reset(core, csr);
    if (core) begin
      start_traffic(case_name);
      csr_write_register(ADDR_CTRL, 32'd1);
      expect_register(ADDR_BLOCKS, 32'd0, "blocks after the core reset");
      wait_traffic();
      if (egress_matched != egress_beats) begin
        fail($sformatf("%0d of %0d egress beats arrived after the core reset", egress_matched, egress_beats));
      end
    end else begin
      expect_register(ADDR_CTRL, 32'd1, "enable after the register reset");
      wait_traffic();
      if (egress_matched != egress_beats) begin
        fail($sformatf("%0d of %0d egress beats arrived across the register reset", egress_matched, egress_beats));
      end
    end
    check_registers("after the reset and traffic");
  endtask

  // resets swept over one register transfer, from a random phase
  task automatic reset_sweep(input bit core, input bit csr);
    logic [31:0] value;
    logic [31:0] swept;
    logic [31:0] previous;
    logic [31:0] before_swept;
    logic [31:0] written;
    int status;
    int steps;
    realtime length;
    realtime offset;
    realtime start;
    realtime reset_start;
    bit write;
    bit acked_before;
    int outcome [3];

    // length of one transfer at speed
    csr_read(ADDR_ID, value);
    start = $realtime;
    csr_read(ADDR_ID, value);
    length = $realtime - start;
    steps = int'(length / period_ns) / 2 + 3;
    note($sformatf("sweep over %0d core cycles of a %0.1f ns transfer", 2 * steps, length));
    outcome = '{0, 0, 0};
    csr_read(ADDR_CTRL, previous);

    // the reset starts at every second core cycle of the transfer and writes and reads take turns, so each kind
    // meets a reset start in every register cycle
    for (int step = 0; step < steps; step++) begin
      write = step % 2 == 0;
      offset = period_ns * 2.0 * (real'(step) + real'($urandom_range(999)) / 1000.0);
      if (!write && previous !== 32'd1) begin
        csr_write_register(ADDR_CTRL, 32'd1);
        previous = 32'd1;
      end
      written = core && !csr ? 32'd1 : {31'd0, !previous[0]};
      before_swept = previous;
      ack_time = 0;
      swept = '0;
      fork
        csr_transfer(write, ADDR_CTRL, written, swept, status);
        begin
          wait (csr_req);
          #(offset);
          pulse_reset(core, csr);
        end
      join

      // the register side sees a core reset through two csr_clk flops and then clears csr_ack at the next edge,
      // so an acknowledge seen within three register cycles of the reset belongs to an access performed before it
      reset_start = csr ? csr_reset_start : core_reset_start;
      acked_before = ack_time > 0 && ack_time <= reset_start + (csr ? 0.0 : 3.0 * csr_period_ns);
      outcome[acked_before ? 0 : ack_time > 0 ? 1 : 2]++;

      // the access in the first cycle after the reset
      while (!core_rst_n || !csr_rst_n) begin
        @(negedge csr_clk);
      end
      csr_read(ADDR_CTRL, value);
      previous = value;

      if (core && csr) begin
        if (value !== 32'd0) begin
          fail($sformatf("CTRL %h after both resets at offset %0.2f ns", value, offset));
        end
        if (!write && acked_before && swept !== before_swept) begin
          fail($sformatf("read of CTRL gave %h before both resets", swept));
        end
      end else if (core) begin
        if (status != 0 || ack_time == 0) begin
          fail($sformatf("transfer held across the core reset at offset %0.2f ns did not complete", offset));
        end else if (!acked_before && ack_time < core_reset_end) begin
          fail($sformatf("csr_ack rose during the core reset at offset %0.2f ns", offset));
        end else if (write && value !== (acked_before ? 32'd0 : 32'd1)) begin
          fail($sformatf("CTRL %h after a write of 1 acknowledged %s the core reset at offset %0.2f ns",
                         value, acked_before ? "before" : "after", offset));
        end else if (!write && (value !== 32'd0 || swept !== (acked_before ? before_swept : 32'd0))) begin
          fail($sformatf("read of CTRL gave %h, acknowledged %s the core reset at offset %0.2f ns, then %h",
                         swept, acked_before ? "before" : "after", offset, value));
        end
      end else begin
        if (write && acked_before && value !== written) begin
          fail($sformatf("CTRL %h: a write of %h acknowledged before the register reset was lost", value, written));
        end
        if (write && value !== written && value !== before_swept) begin
          fail($sformatf("CTRL %h after a write of %h and a register reset", value, written));
        end
        if (!write && (value !== before_swept || (acked_before && swept !== before_swept))) begin
          fail($sformatf("read of CTRL gave %h and %h around a register reset, expected %h", swept, value, before_swept));
        end
      end
    end
    note($sformatf("sweep: %0d transfers acknowledged before the reset, %0d after it, %0d abandoned",
                   outcome[0], outcome[1], outcome[2]));
  endtask

  // lanes case, a group of blocks to each packet
  function automatic int packet_end(input int start);
    for (int i = start; i < ingress_beats; i++) begin
      if (ingress_file[i][72]) begin
        return i + 1;
      end
    end
    return ingress_beats;
  endfunction

  task automatic wait_lanes_busy();
    logic [31:0] value;
    int reads;
    value = '0;
    reads = 0;
    while (value[15:8] != 8'((1 << lanes) - 1) && reads < 200) begin
      csr_read(ADDR_STATUS, value);
      reads++;
    end
    if (value[15:8] != 8'((1 << lanes) - 1)) begin
      fail($sformatf("every lane was never seen busy, status %h", value));
    end
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    bit idle_before;
    idle_before = 0;
    value = '0;
    while (ingress_index < ingress_limit) begin
      @(negedge core_clk);
    end
    while (!(idle_before && value[0])) begin
      idle_before = value[0];
      csr_read(ADDR_STATUS, value);
    end
  endtask

  // the first blocks of a group go to distinct lanes, since the dispatcher takes free lanes in rotation
  task automatic check_lane_group(input int group);
    logic [31:0] value;
    int total;
    total = 0;
    for (int i = 0; i < lanes; i++) begin
      csr_read(ADDR_LANE + 8'(4 * i), value);
      total += int'(value[15:8]);
      if (value[31:16] !== 16'd0 || value[3] !== 1'b0 || value[0] !== 1'b0) begin
        fail($sformatf("group %0d: lane %0d status %h has busy or reserved bits set", group, i, value));
      end
      if (group_blocks >= lanes && value[15:8] == 8'd0) begin
        fail($sformatf("group %0d: lane %0d took none of its %0d blocks", group, i, group_blocks));
      end
      if (value[15:8] != 8'd0 && group_format == group_blocks && !group_mixed
          && (value[1] !== 1'b1 || value[7:4] !== 4'(group_code))) begin
        fail($sformatf("group %0d: lane %0d status %h, every block had format error %0d", group, i, value,
                       group_code));
      end
      if (group_format == 0 && value[1] !== 1'b0) begin
        fail($sformatf("group %0d: lane %0d status %h flags a format error that no block had", group, i, value));
      end
      if (value[15:8] != 8'd0 && group_crc == group_blocks && value[2] !== 1'b1) begin
        fail($sformatf("group %0d: lane %0d status %h, every block had a CRC mismatch", group, i, value));
      end
      if (group_crc == 0 && value[2] !== 1'b0) begin
        fail($sformatf("group %0d: lane %0d status %h flags a CRC mismatch that no block had", group, i, value));
      end
    end
    if (total % 256 != group_blocks % 256) begin
      fail($sformatf("group %0d: lane block counts add up to %0d, expected %0d", group, total, group_blocks));
    end
  endtask

  task automatic test_lanes();
    int first_beat;
    int group;
    int group_start;

    // the case numbers its blocks from 0, as the core does after a reset
    pulse_reset(1, 0);

    // a core reset while every lane holds a block
    enable_ingress();
    start_traffic("top_lanes");
    ingress_limit = packet_end(0);
    wait_lanes_busy();
    note($sformatf("core reset at cycle %0d with every lane busy", cycle));
    pulse_reset(1, 0);
    check_cleared("after the core reset with every lane busy");

    start_traffic("top_lanes");
    first_beat = 0;
    group = 0;
    while (first_beat < ingress_beats) begin
      csr_write_register(ADDR_CTRL, 32'd3);
      group_start = cycle;
      group_blocks = 0;
      group_format = 0;
      group_crc = 0;
      group_code = 0;
      group_mixed = 0;
      ingress_limit = packet_end(first_beat);
      wait_idle();
      note($sformatf("group %0d: %0d blocks in %0d cycles", group, group_blocks, cycle - group_start));
      check_lane_group(group);
      if (failures > 0) begin
        finish_run();
      end
      first_beat = ingress_limit;
      group++;
    end
    wait_traffic();
    if (egress_matched != egress_beats) begin
      fail($sformatf("top_lanes: %0d of %0d egress beats arrived", egress_matched, egress_beats));
    end
    note($sformatf("%0d groups of the lanes case", group));
    check_registers("after the lanes case");
  endtask

  // The egress is held from the start while a lane of the west column and then one of the east column complete their
  // second block, each of whose beats then waits in the lane or the merge. The west lane's second block is the only
  // one with a CRC mismatch, which ties that lane to its sequence number at the egress.
  task automatic test_overtake(input string name);
    logic [31:0] value;
    int columns;
    int polls;
    int second_at [8];
    int mismatch_lane;
    int west_lane;
    int east_lane;
    int earlier;
    int later;
    int hold_start;
    int hold_end;

    columns = (lanes + 1) / 2;
    for (int i = 0; i < 8; i++) begin
      second_at[i] = -1;
    end
    mismatch_lane = -1;
    west_lane = -1;
    east_lane = -1;
    ingress_gap_pct = 0;
    egress_ready_pct = 100;
    egress_bursts = 0;
    egress_hold = 1;
    enable_ingress();
    start_traffic(name);

    // lane status while held, until an east lane has completed two blocks after a west lane did
    polls = 0;
    hold_start = cycle;
    while (east_lane < 0 && cycle - hold_start < HOLD_LIMIT) begin
      for (int i = 0; i < lanes; i++) begin
        csr_read(ADDR_LANE + 8'(4 * i), value);
        if (value[15:8] >= 8'd2 && second_at[i] < 0) begin
          second_at[i] = polls;
        end
        if (value[2] && mismatch_lane < 0) begin
          mismatch_lane = i;
        end
      end
      for (int i = 0; i < lanes; i++) begin
        if (i % columns == 0 && second_at[i] >= 0 && west_lane < 0) begin
          west_lane = i;
        end
      end
      for (int i = 0; i < lanes; i++) begin
        if (i % columns == columns - 1 && west_lane >= 0 && second_at[i] > second_at[west_lane]) begin
          east_lane = i;
        end
      end
      polls++;
    end
    note($sformatf("egress held for %0d cycles, %0d status rounds: lane %0d then lane %0d completed a second block",
                   cycle - hold_start, polls, west_lane, east_lane));
    if (egress_matched != 0) begin
      fail($sformatf("%0d egress beats taken while m_axis_tready was low", egress_matched));
    end
    if (west_lane < 0 || east_lane < 0 || mismatch_lane != west_lane) begin
      fail($sformatf("the overtaking case did not arise: second blocks at status rounds %p, mismatch in lane %0d",
                     second_at, mismatch_lane));
    end

    hold_end = cycle + 200;
    while (cycle < hold_end) begin
      @(negedge core_clk);
    end
    egress_hold = 0;
    wait_traffic();
    if (egress_matched != egress_beats) begin
      fail($sformatf("%0d of %0d egress beats arrived", egress_matched, egress_beats));
    end

    // the block with the mismatch came first, and the block after it may overtake its beats
    earlier = -1;
    for (int s = 0; s < case_blocks && earlier < 0; s++) begin
      if (egress_file[block_stop[s] - 1][306]) begin
        earlier = s;
      end
    end
    later = earlier + 1;
    if (earlier < 0 || later >= case_blocks || last_data_beat[earlier] < 0 || last_data_beat[later] < 0) begin
      fail($sformatf("case %s has no pair of data blocks led by a CRC mismatch", name));
    end else if (last_data_beat[later] < last_data_beat[earlier]) begin
      note($sformatf("COVER overtake: last data beat of block %0d taken %0d beats before that of block %0d",
                     later, last_data_beat[earlier] - last_data_beat[later], earlier));
    end else begin
      note($sformatf("COVER overtake not seen: last data beat of block %0d taken %0d beats after that of block %0d",
                     later, last_data_beat[later] - last_data_beat[earlier], earlier));
    end
    check_registers("after the overtaking case");
  endtask

  // The egress takes a beat in about one cycle of four while the case's long blocks, one a lane, are decoded, so that
  // every lane keeps a beat waiting in the merge. The shares are counted from the first data beat of the last long
  // block to start until the last data beat of the first to finish.
  task automatic test_fairness(input string name);
    int long_block [8];
    int start_count [8];
    int long_blocks;
    int share;
    int low;
    int high;
    int give_up;
    bit all_started;
    bit one_done;
    pulse_reset(1, 0);
    ingress_gap_pct = 0;
    egress_ready_pct = 25;
    egress_bursts = 0;
    egress_hold = 0;
    enable_ingress();
    start_traffic(name);
    long_blocks = 0;
    for (int s = 0; s < case_blocks; s++) begin
      if (block_stop[s] - block_next[s] > SHARE_MIN_BEATS) begin
        if (long_blocks < lanes && long_blocks < 8) begin
          long_block[long_blocks] = s;
        end
        long_blocks++;
      end
    end
    if (long_blocks < 2 || long_blocks > lanes) begin
      fail($sformatf("case %s has %0d long blocks for %0d lanes", name, long_blocks, lanes));
      finish_run();
    end

    give_up = cycle + HOLD_LIMIT;
    all_started = 0;
    while (!all_started && cycle < give_up) begin
      @(negedge core_clk);
      all_started = 1;
      for (int i = 0; i < long_blocks; i++) begin
        all_started &= data_taken[long_block[i]] > 0;
      end
    end
    for (int i = 0; i < long_blocks; i++) begin
      start_count[i] = data_taken[long_block[i]];
    end
    one_done = 0;
    while (all_started && !one_done && cycle < give_up) begin
      @(negedge core_clk);
      for (int i = 0; i < long_blocks; i++) begin
        one_done |= last_data_beat[long_block[i]] >= 0;
      end
    end
    if (!one_done) begin
      fail($sformatf("%s: the long blocks did not all start and one end within %0d cycles", name, HOLD_LIMIT));
    end else begin
      low = -1;
      high = 0;
      for (int i = 0; i < long_blocks; i++) begin
        share = data_taken[long_block[i]] - start_count[i];
        high = share > high ? share : high;
        low = low < 0 || share < low ? share : low;
      end
      note($sformatf("data beats of each long block over the saturated stretch: %0d to %0d", low, high));
      if (high - low > SHARE_SPREAD) begin
        fail($sformatf("%s: lanes took %0d to %0d data beats of a saturated egress", name, low, high));
      end
    end

    // every block's status beat follows while the others finish
    give_up = cycle + HOLD_LIMIT;
    while (egress_matched < egress_beats && cycle < give_up) begin
      @(negedge core_clk);
    end
    if (egress_matched != egress_beats) begin
      fail($sformatf("%s: %0d of %0d egress beats arrived", name, egress_matched, egress_beats));
      finish_run();
    end
    wait_traffic();
    egress_ready_pct = 100;
    check_registers("after the fairness case");
  endtask

  // The egress is held while the case's blocks are decoded, so that their records fill the end stage's table ahead of
  // their beats. Every entry must stay until the final beat of its own block is accepted.
  task automatic test_hold(input string name);
    int release_at;
    int give_up;
    pulse_reset(1, 0);
    ingress_gap_pct = 0;
    egress_ready_pct = 100;
    egress_bursts = 0;
    egress_hold = 1;
    enable_ingress();
    start_traffic(name);
    give_up = cycle + HOLD_LIMIT;
    while (first_ingress_cycle < 0 && cycle < give_up) begin
      @(negedge core_clk);
    end
    release_at = cycle + HOLD_CYCLES;
    while (cycle < release_at) begin
      @(negedge core_clk);
    end
    if (egress_matched != 0) begin
      fail($sformatf("%s: %0d egress beats taken while m_axis_tready was low", name, egress_matched));
    end
    egress_hold = 0;
    give_up = cycle + HOLD_LIMIT;
    while (egress_matched < egress_beats && cycle < give_up) begin
      @(negedge core_clk);
    end
    if (egress_matched != egress_beats) begin
      fail($sformatf("%s: %0d of %0d egress beats arrived after the hold", name, egress_matched, egress_beats));
      finish_run();
    end
    wait_traffic();
    check_registers("after the held case");
  endtask

  // a further case after a core reset, since every case numbers its blocks from 0
  task automatic test_after_reset(input string name);
    pulse_reset(1, 0);
    enable_ingress();
    run_traffic(name);
    check_registers({"after ", name});
  endtask

  // hold the egress until the reorder window stops the ingress and no lane holds a block
  task automatic hold_full_window(input string what);
    logic [31:0] value;
    int give_up;
    egress_hold = 1;
    give_up = cycle + HOLD_LIMIT;
    value = '0;
    while (!(value[1] && value[15:8] == 8'd0) && cycle < give_up) begin
      csr_read(ADDR_STATUS, value);
    end
    if (!(value[1] && value[15:8] == 8'd0)) begin
      fail($sformatf("%s: status %h, the window never filled with every lane empty", what, value));
    end
    repeat (100) @(negedge core_clk);
  endtask

  // Sixteen blocks with format errors fill the window while the egress is held, so that every entry of the end
  // stage's table is due at once. Released, their status beats must leave one a cycle, since the turn register is
  // loaded again in the cycle of each grant. A core reset then meets a second such hold, with the turn register and
  // the egress register pair full, and a fresh case must run clean after it.
  task automatic test_turn(input string name);
    int base;
    int taken;
    int gaps;
    int give_up;
    pulse_reset(1, 0);
    ingress_gap_pct = 0;
    egress_ready_pct = 100;
    egress_bursts = 0;
    egress_hold = 0;
    enable_ingress();
    start_traffic(name);
    ingress_limit = 0;
    while (seen_blocks < 16 && ingress_limit < ingress_beats) begin
      ingress_limit = packet_end(ingress_limit);
      wait_idle();
    end
    base = seen_blocks;
    for (int s = base; s < base + 16; s++) begin
      if (block_stop[s] - block_next[s] != 1 || !egress_file[block_next[s]][307]) begin
        fail($sformatf("%s: block %0d of the window has data or no format error", name, s));
        finish_run();
      end
    end

    for (int i = 0; i < 3; i++) begin
      ingress_limit = packet_end(ingress_limit);
    end
    hold_full_window(name);
    if (seen_blocks != base) begin
      fail($sformatf("%s: %0d final beats taken while m_axis_tready was low", name, seen_blocks - base));
    end
    taken = egress_matched;
    egress_hold = 0;
    give_up = cycle + HOLD_LIMIT;
    while (egress_matched == taken) begin
      @(negedge core_clk);
      if (cycle > give_up) begin
        fail($sformatf("%s: no beat after the egress was released", name));
        finish_run();
      end
    end
    taken = egress_matched;
    gaps = 0;
    while (seen_blocks < base + 16 && cycle < give_up) begin
      @(negedge core_clk);
      if (egress_matched == taken) begin
        gaps++;
      end
      taken = egress_matched;
    end
    note($sformatf("status beats of a full window: %0d of 16 taken, %0d cycles without a beat", seen_blocks - base,
                   gaps));
    if (seen_blocks < base + 16 || gaps > 0) begin
      fail($sformatf("%s: %0d status beats of a full window left with %0d idle cycles", name, seen_blocks - base,
                     gaps));
    end

    for (int i = 0; i < 3; i++) begin
      ingress_limit = packet_end(ingress_limit);
    end
    hold_full_window(name);
    note($sformatf("core reset at cycle %0d with the window full and the egress held", cycle));
    pulse_reset(1, 0);
    egress_hold = 0;
    enable_ingress();
    run_traffic("top_hold");
    check_registers("after the core reset with the window full");
  endtask

  // the merge's own cases, each after a core reset
  task automatic test_merge();
    test_overtake("top_overtake");
    test_fairness("top_fairness");
    test_hold("top_hold");
    test_turn("top_lanes");
  endtask

  task automatic test_reset(input bit core, input bit csr);
    int sweep_start;
    sweep_start = cycle;
    reset_sweep(core, csr);
    note($sformatf("sweep took %0d cycles", cycle - sweep_start));
    reset_in_traffic(core, csr);
  endtask

  initial begin
    last_activity = 0;
    reset_guard = 2;
    ingress_run = 0;
    ingress_index = 0;
    ingress_limit = INGRESS_DEPTH;
    ingress_moved = 0;
    ingress_gap_pct = 0;
    group_blocks = 0;
    group_format = 0;
    group_crc = 0;
    group_code = 0;
    group_mixed = 0;
    ingress_beats = 0;
    egress_beats = 0;
    egress_matched = 0;
    streams = 0;
    egress_ready_pct = 100;
    egress_bursts = 0;
    egress_stalled = 0;
    egress_hold = 0;
    egress_pending = 0;
    egress_held = '0;
    first_final_cycle = -1;
    first_data_cycle = -1;
    last_data_cycle = -1;
    first_ingress_cycle = -1;
    data_bytes = 0;
    csr_lock = 0;
    enable_write_pending = 0;
    csr_generation = 0;
    core_generation = 0;
    last_read = '0;
    reading = 0;
    ack_time = 0;
    core_reset_start = 0;
    core_reset_end = 0;
    csr_reset_start = 0;
    csr_reset_edges = 0;
    csr_ack_before = 0;
    csr_req_before = 0;
    poll_run = 0;
    poll_done = 1;
    poll_reads = 0;
    poll_max_busy = 0;
    poll_window = 0;
    poll_check_idle = 0;
    core_rst_n = 1'b1;
    csr_rst_n = 1'b1;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    m_axis_tready = 1'b1;
    drive_idle();
    reset_model();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name == "backpressure" ? "top_errors"
                : test_name == "merge" ? "top_overtake"
                : test_name == "csr" || test_name.substr(0, 4) == "reset" ? "top_caps" : {"top_", test_name};
    end
    if (!$value$plusargs("csr_period_ns=%f", csr_period_ns)) begin
      csr_period_ns = 5.0;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    void'($urandom(seed));
    note($sformatf("test %s, case %s, seed %0d, core_clk %0.3f ns, csr_clk %0.3f ns", test_name, case_name, seed,
                   period_ns, csr_period_ns));

    // power-on reset of both domains, with a falling edge so that the asynchronous assertion acts
    #(0.1);
    core_rst_n = 1'b0;
    csr_rst_n = 1'b0;
    #(4.0 * csr_reset_ns());
    core_rst_n = 1'b1;
    csr_rst_n = 1'b1;
    @(negedge core_clk);
    started = 1;
    last_activity = cycle;
    csr_read(ADDR_ID, id_value);
    lanes = int'(id_value[7:0]);
    if (id_value[31:8] !== ID_CODE || lanes < 1 || lanes > 8) begin
      fail($sformatf("ID reads %h", id_value));
      finish_run();
    end

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "errors": begin
        test_traffic(0);
        test_lanes();
      end
      "caps", "false_magic": test_traffic(0);
      "window": test_traffic(1);
      "multi": begin
        test_traffic(0);
        test_after_reset("top_mtf_queue");
      end
      "overtake": test_overtake(case_name);
      "fairness": test_fairness(case_name);
      "hold": test_hold(case_name);
      "merge": test_merge();
      "csr": begin
        test_csr();
        test_idle("top_hold");
      end
      "idle": test_idle("top_hold");
      "reset_core": test_reset(1, 0);
      "reset_csr": test_reset(0, 1);
      "reset_both": test_reset(1, 1);
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
