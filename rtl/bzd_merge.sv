module bzd_merge
  import bzd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // lane output and completion ports
  input  logic [LANES-1:0]     lane_out_valid,
  output logic [LANES-1:0]     lane_out_ready,
  input  logic [255:0]         lane_out_data [LANES],
  input  logic [31:0]          lane_out_keep [LANES],
  input  logic [LANES-1:0]     lane_out_last,
  input  logic [SEQ_W-1:0]     lane_out_seq [LANES],
  input  logic [LANES-1:0]     lane_done_valid,
  output logic [LANES-1:0]     lane_done_ready,
  input  logic [SEQ_W-1:0]     lane_done_seq [LANES],
  input  logic [31:0]          lane_done_crc [LANES],
  input  logic [31:0]          lane_done_crc_stored [LANES],
  input  logic [LANES-1:0]     lane_done_crc_error,
  input  logic [ERR_W-1:0]     lane_done_error [LANES],
  input  logic [1:0]           lane_done_next [LANES],
  input  logic [23:0]          lane_done_bytes [LANES],

  // block results to the CRC combine, stream beats from it
  output logic                 block_write,
  output logic [3:0]           block_slot,
  output logic [31:0]          block_crc,
  output logic                 block_failed,
  input  logic                 stream_valid,
  input  logic [83:0]          stream_fields,
  input  logic [23:0]          stream_user,
  output logic                 stream_taken,

  // egress port
  output logic                 egress_valid,
  output logic [255:0]         egress_data,
  output logic [31:0]          egress_keep,
  output logic                 egress_last,
  output logic [23:0]          egress_user,
  input  logic                 egress_ready,

  // accepted beats, one cycle after the port
  output logic                 accepted,
  output logic [1:0]           accepted_kind,
  output logic [3:0]           accepted_slot,
  output logic [1:0]           accepted_flags,

  output logic                 idle
);

  localparam int BEAT_W = 313;

  // lane beats and records are registered on arrival. Ready rises at most every other cycle, so that it can
  // come from a flop and never meets a full register.
  logic [LANES-1:0] hold_valid;
  logic [255:0]     hold_data [LANES];
  logic [31:0]      hold_keep [LANES];
  logic [LANES-1:0] hold_last;
  logic [SEQ_W-1:0] hold_seq [LANES];
  logic [LANES-1:0] record_valid;
  logic [SEQ_W-1:0] record_seq [LANES];
  logic [31:0]      record_crc [LANES];
  logic [31:0]      record_crc_stored [LANES];
  logic [LANES-1:0] record_crc_error;
  logic [ERR_W-1:0] record_error [LANES];
  logic [LANES-1:0] record_format;
  logic [1:0]       record_next [LANES];
  logic [23:0]      record_bytes [LANES];
  logic [1:0]       finished [LANES];
  logic [LANES-1:0] data_grant;
  logic [LANES-1:0] status_grant;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic hold_clk;
    logic record_clk;

    bzd_clock_gate u_hold_gate (
      .clk     (clk),
      .enable  (lane_out_ready[lane]),
      .scan_en (scan_en),
      .gclk    (hold_clk)
    );

    bzd_clock_gate u_record_gate (
      .clk     (clk),
      .enable  (lane_done_ready[lane]),
      .scan_en (scan_en),
      .gclk    (record_clk)
    );

    logic [255:0]     data_q;
    logic [31:0]      keep_q;
    logic             last_q;
    logic [SEQ_W-1:0] seq_q;
    logic [SEQ_W-1:0] done_seq_q;
    logic [31:0]      crc_q;
    logic [31:0]      crc_stored_q;
    logic             crc_error_q;
    logic [ERR_W-1:0] error_q;
    logic             format_q;
    logic [1:0]       next_q;
    logic [23:0]      bytes_q;

    always_ff @(posedge hold_clk) begin
      data_q <= lane_out_data[lane];
      keep_q <= lane_out_keep[lane];
      last_q <= lane_out_last[lane];
      seq_q <= lane_out_seq[lane];
    end

    always_ff @(posedge record_clk) begin
      done_seq_q <= lane_done_seq[lane];
      crc_q <= lane_done_crc[lane];
      crc_stored_q <= lane_done_crc_stored[lane];
      crc_error_q <= lane_done_crc_error[lane];
      error_q <= lane_done_error[lane];
      format_q <= lane_done_error[lane] != ERR_NONE;
      next_q <= lane_done_next[lane];
      bytes_q <= lane_done_bytes[lane];
    end

    assign hold_data[lane] = data_q;
    assign hold_keep[lane] = keep_q;
    assign hold_last[lane] = last_q;
    assign hold_seq[lane] = seq_q;
    assign record_seq[lane] = done_seq_q;
    assign record_crc[lane] = crc_q;
    assign record_crc_stored[lane] = crc_stored_q;
    assign record_crc_error[lane] = crc_error_q;
    assign record_error[lane] = error_q;
    assign record_format[lane] = format_q;
    assign record_next[lane] = next_q;
    assign record_bytes[lane] = bytes_q;

    // blocks whose last data beat has gone and whose status beat has not
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[lane] <= 1'b0;
        record_valid[lane] <= 1'b0;
        lane_out_ready[lane] <= 1'b0;
        lane_done_ready[lane] <= 1'b0;
        finished[lane] <= '0;
      end else begin
        if (lane_out_ready[lane]) begin
          hold_valid[lane] <= lane_out_valid[lane];
        end else if (data_grant[lane]) begin
          hold_valid[lane] <= 1'b0;
        end
        if (lane_done_ready[lane]) begin
          record_valid[lane] <= lane_done_valid[lane];
        end else if (status_grant[lane]) begin
          record_valid[lane] <= 1'b0;
        end
        lane_out_ready[lane] <= !lane_out_ready[lane] && (!hold_valid[lane] || data_grant[lane]);
        lane_done_ready[lane] <= !lane_done_ready[lane] && (!record_valid[lane] || status_grant[lane]);
        if (data_grant[lane] && hold_last[lane]) begin
          finished[lane] <= finished[lane] + 2'd1;
        end else if (status_grant[lane] && !record_format[lane]) begin
          finished[lane] <= finished[lane] - 2'd1;
        end
      end
    end
  end

  // which beat each lane offers: its status beat once the block's data is out, else its next data beat
  logic [LANES-1:0] status_ready;
  logic [LANES-1:0] data_ready;
  logic [LANES-1:0] lane_request;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      status_ready[lane] = record_valid[lane] && (record_format[lane] || finished[lane] != 2'd0);
      data_ready[lane] = hold_valid[lane] && finished[lane] != 2'd3;
    end
  end

  assign lane_request = status_ready | data_ready;

  // lanes in rotation after the last grant, a stream beat first
  logic             stage_ready;
  logic [LANES-1:0] above;
  logic [LANES-1:0] upper;
  logic [LANES-1:0] offered;
  logic [LANES-1:0] earlier;
  logic [LANES-1:0] first;
  logic [LANES-1:0] lane_grant;
  logic             stream_grant;

  assign upper = lane_request & above;
  assign offered = (upper != '0) ? upper : lane_request;

  assign earlier[0] = 1'b0;

  for (genvar lane = 1; lane < LANES; lane++) begin : g_earlier
    assign earlier[lane] = |offered[lane - 1:0];
  end

  assign first = offered & ~earlier;
  assign stream_grant = stage_ready && stream_valid;
  assign stream_taken = stream_grant;
  assign lane_grant = (stage_ready && !stream_valid) ? first : '0;
  assign status_grant = lane_grant & status_ready;
  assign data_grant = lane_grant & ~status_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '1;
    end else if (lane_grant != '0) begin
      above <= ~((lane_grant << 1) - 1'b1);
    end
  end

  // beat of the granted source: data, tuser, keep, last
  logic [BEAT_W-1:0] beat;

  always_comb begin
    beat = '0;
    if (stream_grant) begin
      beat = {1'b1, stream_user, 32'hFFFF_FFFF, 172'd0, stream_fields};
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (data_grant[lane]) begin
        beat = beat | {1'b0, 6'd0, BEAT_DATA, hold_seq[lane], hold_keep[lane], hold_data[lane]};
      end
      if (status_grant[lane]) begin
        beat = beat | {1'b1, 3'd0, record_next[lane] != 2'd0, record_format[lane],
                       record_crc_error[lane], BEAT_BLOCK, record_seq[lane], 32'hFFFF_FFFF, 160'd0,
                       record_bytes[lane], 2'd0, record_next[lane], record_error[lane],
                       record_crc_stored[lane], record_crc[lane]};
      end
    end
  end

  // block result for the stream CRC
  always_comb begin
    block_write = |status_grant;
    block_slot = '0;
    block_crc = '0;
    block_failed = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (status_grant[lane]) begin
        block_slot = block_slot | record_seq[lane][3:0];
        block_crc = block_crc | record_crc[lane];
        block_failed = block_failed | record_crc_error[lane] | record_format[lane]
                     | (record_next[lane] != 2'd0);
      end
    end
  end

  // output stage
  logic [BEAT_W-1:0] egress_beat;

  bzd_egress_stage #(
    .WIDTH (BEAT_W)
  ) u_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stream_grant || (|lane_grant)),
    .in_beat   (beat),
    .in_ready  (stage_ready),
    .out_valid (egress_valid),
    .out_beat  (egress_beat),
    .out_ready (egress_ready)
  );

  assign egress_data = egress_beat[255:0];
  assign egress_keep = egress_beat[287:256];
  assign egress_user = egress_beat[311:288];
  assign egress_last = egress_beat[312];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= egress_valid && egress_ready;
    end
  end

  always_ff @(posedge clk) begin
    accepted_kind <= egress_user[17:16];
    accepted_slot <= egress_user[3:0];
    accepted_flags <= egress_user[19:18];
  end

  assign idle = hold_valid == '0 && record_valid == '0 && !egress_valid && stage_ready;

endmodule
