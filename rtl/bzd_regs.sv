module bzd_regs
  import bzd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // accesses from the register port
  input  logic              access,
  input  logic              access_write,
  input  logic [5:0]        access_index,
  // verilator lint_off UNUSEDSIGNAL
  // only the two CTRL bits are writable
  input  logic [31:0]       access_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]       access_rdata,

  // controls
  output logic              enable,
  output logic              clear,

  // events and state
  input  logic              accepted,
  input  logic [1:0]        accepted_kind,
  input  logic [1:0]        accepted_flags,
  input  logic              idle,
  input  logic              window_hold,
  input  logic [15:0]       lane_stat [LANES]
);

  localparam logic [5:0] INDEX_ID = 6'h00;
  localparam logic [5:0] INDEX_CTRL = 6'h01;
  localparam logic [5:0] INDEX_STATUS = 6'h02;
  localparam logic [5:0] INDEX_STREAMS = 6'h03;
  localparam logic [5:0] INDEX_BLOCKS = 6'h04;
  localparam logic [5:0] INDEX_ERRORS = 6'h05;
  localparam logic [5:0] INDEX_LANE = 6'h08;

  // lane status, registered on arrival
  logic [15:0] stat_q [LANES];
  logic [7:0]  busy;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      stat_q[lane] <= lane_stat[lane];
    end
  end

  always_comb begin
    busy = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      busy[lane] = stat_q[lane][0];
    end
  end

  // control
  logic control_write;
  logic clear_now;

  assign control_write = access && access_write && access_index == INDEX_CTRL;
  assign clear_now = control_write && access_wdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      clear <= 1'b0;
    end else begin
      clear <= clear_now;
      if (control_write) begin
        enable <= access_wdata[0];
      end
    end
  end

  // counters saturate, and an event in the cycle of a clear counts after it. Events and the clear are both
  // taken one cycle late, so that the clear comes from a flop.
  logic        event_valid;
  logic [1:0]  event_kind;
  logic [1:0]  event_flags;
  logic        block_final;
  logic        stream_final;
  logic [15:0] streams_good;
  logic [15:0] streams_bad;
  logic [31:0] blocks;
  logic [15:0] format_errors;
  logic [15:0] crc_errors;


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    event_kind <= accepted_kind;
    event_flags <= accepted_flags;
  end

  assign block_final = event_valid && event_kind == BEAT_BLOCK;
  assign stream_final = event_valid && event_kind == BEAT_STREAM;

  function automatic logic [15:0] count16(input logic [15:0] value, input logic event_seen, input logic reset);
    if (reset) begin
      return 16'(event_seen);
    end
    return (event_seen && value != '1) ? value + 16'd1 : value;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streams_good <= '0;
      streams_bad <= '0;
      blocks <= '0;
      format_errors <= '0;
      crc_errors <= '0;
    end else begin
      streams_good <= count16(streams_good, stream_final && !event_flags[1], clear);
      streams_bad <= count16(streams_bad, stream_final && event_flags[1], clear);
      format_errors <= count16(format_errors, block_final && event_flags[1], clear);
      crc_errors <= count16(crc_errors, block_final && event_flags[0], clear);
      if (clear) begin
        blocks <= 32'(block_final);
      end else if (block_final && blocks != '1) begin
        blocks <= blocks + 32'd1;
      end
    end
  end

  // read data
  always_comb begin
    access_rdata = '0;
    case (access_index)
      INDEX_ID: access_rdata = {24'h425A44, 8'(LANES)};
      INDEX_CTRL: access_rdata = {31'd0, enable};
      INDEX_STATUS: access_rdata = {16'd0, busy, 6'd0, window_hold, idle && busy == '0};
      INDEX_STREAMS: access_rdata = {streams_bad, streams_good};
      INDEX_BLOCKS: access_rdata = blocks;
      INDEX_ERRORS: access_rdata = {crc_errors, format_errors};
      default: begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (access_index == INDEX_LANE + 6'(lane)) begin
            access_rdata = {16'd0, stat_q[lane]};
          end
        end
      end
    endcase
  end

endmodule
