`timescale 1ps/1ps
module bzd_top_x_tb;

  localparam int CORE_PERIOD = 1176;
  localparam int CSR_PERIOD = 5000;
  // the larger of 16 core and 4 register cycles, for each reset
  localparam int RESET_TIME = 20000;
  localparam int CORE_SETTLE_CYCLES = 8;
  localparam int CSR_SETTLE_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int STREAM_LIMIT = 20000;
  localparam int TAIL_CYCLES = 300;
  localparam int SIGNALS = 6;
  localparam logic [7:0] CTRL = 8'h04;

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         csr_clk = 1'b0;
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

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CSR_PERIOD / 2) csr_clk = ~csr_clk;

  logic [79:0] beats_in [0:65535];
  string       phase = "reset";
  bit          core_checking = 1'b0;
  bit          csr_checking = 1'b0;
  int          core_cycle = 0;
  int          csr_cycle = 0;
  int          checked = 0;
  int          misses = 0;
  int          unknown [SIGNALS];
  int          first_cycle [SIGNALS];
  string       first_phase [SIGNALS];
  string       first_value [SIGNALS];
  int          beats_out = 0;

  function automatic string signal_name(input int index);
    case (index)
      0: return "s_axis_tready";
      1: return "m_axis_tvalid";
      3: return "m_axis_tlast, m_axis_tkeep, m_axis_tuser";
      4: return "csr_ack";
      5: return "csr_rdata";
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

  // outputs come from flops, so each domain's are read in the middle of its cycle
  always @(negedge core_clk) begin
    core_cycle++;
    if (core_checking) begin
      checked++;
      if ((^s_axis_tready) === 1'bx) miss(0, s_axis_tready, core_cycle);
      if ((^m_axis_tvalid) === 1'bx) miss(1, m_axis_tvalid, core_cycle);
      // scan_out carries chain data, defined only while shifting, so it is no control output here
      if (m_axis_tvalid === 1'b1) begin
        if ((^{m_axis_tlast, m_axis_tkeep, m_axis_tuser}) === 1'bx) begin
          miss(3, {m_axis_tlast, m_axis_tkeep, m_axis_tuser}, core_cycle);
        end
      end
    end
  end

  always @(negedge csr_clk) begin
    csr_cycle++;
    if (csr_checking) begin
      if ((^csr_ack) === 1'bx) miss(4, csr_ack, csr_cycle);
      if ((^csr_rdata) === 1'bx) miss(5, csr_rdata, csr_cycle);
    end
  end

  always @(posedge core_clk) begin
    if (core_checking && m_axis_tvalid === 1'b1 && m_axis_tready) beats_out++;
  end

  task automatic csr_transfer(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(posedge csr_clk);
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= data;
    csr_req <= 1'b1;
    while (csr_ack !== 1'b1) @(posedge csr_clk);
    csr_req <= 1'b0;
    while (csr_ack !== 1'b0) @(posedge csr_clk);
  endtask

  task automatic send_packet(inout int index);
    logic [79:0] beat;
    do begin
      beat = beats_in[index];
      index++;
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beat[63:0];
      s_axis_tkeep <= beat[71:64];
      s_axis_tlast <= beat[72];
      @(posedge core_clk);
      while (s_axis_tready !== 1'b1) @(posedge core_clk);
    end while (!beat[72]);
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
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
    #(64'(CORE_PERIOD) * (IDLE_CYCLES + STREAM_LIMIT + 5000));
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
      $dumpvars(1, bzd_top_x_tb);
    end
  end

  initial begin : run
    string ingress_path;
    int    ingress_beats;
    int    egress_beats;
    int    index;
    int    waited;

    if (!$value$plusargs("ingress=%s", ingress_path) || !$value$plusargs("ingress_beats=%d", ingress_beats)
        || !$value$plusargs("egress_beats=%d", egress_beats)) begin
      $display("FAIL four_state: +ingress, +ingress_beats and +egress_beats are needed");
      $finish;
    end
    $readmemh(ingress_path, beats_in, 0, ingress_beats - 1);

    // both resets from an unknown state, inputs idle
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    csr_rst_n = 1'b0;
    #(RESET_TIME);
    core_rst_n = 1'b1;
    csr_rst_n = 1'b1;
    fork
      begin
        repeat (CORE_SETTLE_CYCLES) @(posedge core_clk);
        core_checking = 1'b1;
      end
      begin
        repeat (CSR_SETTLE_CYCLES) @(posedge csr_clk);
        csr_checking = 1'b1;
      end
    join
    phase = "idle";

`ifdef NEGATIVE_TARGET
    // a control flop left out of reset: it is made unknown once, after the reset
    if ($test$plusargs("negative")) begin
      @(negedge core_clk);
      force `NEGATIVE_TARGET = 1'bx;
      @(posedge core_clk);
      #(CORE_PERIOD / 4) release `NEGATIVE_TARGET;
    end
`endif
    repeat (IDLE_CYCLES) @(posedge core_clk);

    phase = "enable";
    csr_transfer(1'b1, CTRL, 32'h1);

    phase = "stream";
    index = 0;
    @(posedge core_clk);
    while (index < ingress_beats) begin
      send_packet(index);
    end
    phase = "stream, egress";
    waited = 0;
    while (beats_out < egress_beats && waited < STREAM_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (TAIL_CYCLES) @(posedge core_clk);
    core_checking = 1'b0;
    csr_checking = 1'b0;

    $display("four_state: %0d core cycles checked, %0d ingress beats, %0d of %0d egress beats, %0d unknown",
             checked, ingress_beats, beats_out, egress_beats, misses);
    report_unknown();
    if (beats_out != egress_beats) begin
      $display("FAIL four_state: %0d of %0d egress beats within %0d cycles", beats_out, egress_beats, STREAM_LIMIT);
    end else if (misses != 0) begin
      $display("FAIL four_state: %0d unknown control outputs", misses);
    end else begin
      $display("four_state: every control output known");
    end
    $finish;
  end

endmodule
