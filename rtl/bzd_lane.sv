module bzd_lane (
  input  logic         clk,
  input  logic         rst_n,

  output logic         load_ready,
  input  logic         load_valid,
  input  logic [63:0]  load_data,
  input  logic         load_last,
  input  logic [6:0]   load_bits,
  input  logic         load_oversize,
  input  logic [15:0]  load_seq,
  input  logic         load_mark,
  input  logic [14:0]  load_mark_offset,
  input  logic         load_mark_rand,
  input  logic         load_mark_ptr,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [31:0]  out_keep,
  output logic         out_last,
  output logic [15:0]  out_seq,

  output logic         done_valid,
  input  logic         done_ready,
  output logic [15:0]  done_seq,
  output logic [31:0]  done_crc,
  output logic [31:0]  done_crc_stored,
  output logic         done_crc_error,
  output logic [3:0]   done_error,
  output logic [1:0]   done_next,
  output logic [23:0]  done_bytes,

  output logic [15:0]  stat_,
  input  logic         ctl_clear,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // test_mode and scan_in are connected when the flow inserts scan
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // registered reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input port flops
  logic        load_valid_q;
  logic [63:0] load_data_q;
  logic        load_last_q;
  logic [6:0]  load_bits_q;
  logic        load_oversize_q;
  logic [15:0] load_seq_q;
  logic        load_mark_q;
  logic [14:0] load_mark_offset_q;
  logic        load_mark_rand_q;
  logic        load_mark_ptr_q;
  logic        ctl_clear_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_valid_q <= 1'b0;
      ctl_clear_q <= 1'b0;
    end else begin
      load_valid_q <= load_valid;
      ctl_clear_q <= ctl_clear;
    end
  end

  always_ff @(posedge clk) begin
    load_data_q <= load_data;
    load_last_q <= load_last;
    load_bits_q <= load_bits;
    load_oversize_q <= load_oversize;
    load_seq_q <= load_seq;
    load_mark_q <= load_mark;
    load_mark_offset_q <= load_mark_offset;
    load_mark_rand_q <= load_mark_rand;
    load_mark_ptr_q <= load_mark_ptr;
  end

  // front and sequencer
  logic         front_free;
  logic         front_loaded;
  logic         a_start;
  logic         hdr_valid;
  logic [255:0] hdr_used;
  logic [8:0]   hdr_in_use;
  logic         sym_valid;
  logic         sym_ready;
  logic [8:0]   sym_value;
  logic         sym_eob;
  logic         a_done;
  logic [3:0]   a_error;
  logic [1:0]   a_next;
  logic [23:0]  a_orig;
  logic         front_abort;
  logic         front_cnt_busy;

  // the sequencer takes the sequence number and stored CRC from the first load word,
  // so that a block aborted before a_done still reports them
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]  a_crc;
  logic [15:0]  a_seq;
  // verilator lint_on UNUSEDSIGNAL

  // middle
  logic         mtf_done;
  logic [11:0]  mtf_nblock;
  logic [3:0]   mtf_error;
  logic         b_start;
  logic [11:0]  b_nblock;
  logic         b_done;
  logic         nv_we;
  logic [10:0]  nv_index;
  logic [18:0]  nv_data;
  logic         mid_abort;

  // back
  logic         c_start;
  logic [10:0]  c_orig;
  logic [11:0]  c_nblock;
  logic [15:0]  c_seq;
  logic         chase_busy;
  logic         c_done;
  logic [31:0]  c_crc;
  logic [23:0]  c_bytes;

  // count memory clients
  logic         fcnt_ren;
  logic [6:0]   fcnt_raddr;
  logic         fcnt_wen;
  logic [6:0]   fcnt_waddr;
  logic [63:0]  fcnt_wdata;
  logic [63:0]  fcnt_wmask;
  logic         mcnt_ren;
  logic [6:0]   mcnt_raddr;
  logic         mcnt_wen;
  logic [6:0]   mcnt_waddr;
  logic [63:0]  mcnt_wdata;
  logic [63:0]  mcnt_wmask;
  logic [63:0]  count_rdata;

  bzd_lane_front u_front (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .load_valid       (load_valid_q),
    .load_data        (load_data_q),
    .load_last        (load_last_q),
    .load_bits        (load_bits_q),
    .load_oversize    (load_oversize_q),
    .load_seq         (load_seq_q),
    .load_mark        (load_mark_q),
    .load_mark_offset (load_mark_offset_q),
    .load_mark_rand   (load_mark_rand_q),
    .load_mark_ptr    (load_mark_ptr_q),
    .front_free       (front_free),
    .front_loaded     (front_loaded),
    .a_start          (a_start),
    .hdr_valid        (hdr_valid),
    .hdr_used         (hdr_used),
    .hdr_in_use       (hdr_in_use),
    .sym_valid        (sym_valid),
    .sym_ready        (sym_ready),
    .sym_value        (sym_value),
    .sym_eob          (sym_eob),
    .a_done           (a_done),
    .a_error          (a_error),
    .a_next           (a_next),
    .a_crc            (a_crc),
    .a_orig           (a_orig),
    .a_seq            (a_seq),
    .front_cnt_busy   (front_cnt_busy),
    .fcnt_ren         (fcnt_ren),
    .fcnt_raddr       (fcnt_raddr),
    .fcnt_rdata       (count_rdata),
    .fcnt_wen         (fcnt_wen),
    .fcnt_waddr       (fcnt_waddr),
    .fcnt_wdata       (fcnt_wdata),
    .fcnt_wmask       (fcnt_wmask),
    .abort            (front_abort)
  );

  bzd_lane_mid u_mid (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .hdr_valid  (hdr_valid),
    .hdr_used   (hdr_used),
    .hdr_in_use (hdr_in_use),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_value  (sym_value),
    .sym_eob    (sym_eob),
    .mtf_done   (mtf_done),
    .mtf_nblock (mtf_nblock),
    .mtf_error  (mtf_error),
    .b_start    (b_start),
    .b_nblock   (b_nblock),
    .b_done     (b_done),
    .nv_we      (nv_we),
    .nv_index   (nv_index),
    .nv_data    (nv_data),
    .mcnt_ren   (mcnt_ren),
    .mcnt_raddr (mcnt_raddr),
    .mcnt_rdata (count_rdata),
    .mcnt_wen   (mcnt_wen),
    .mcnt_waddr (mcnt_waddr),
    .mcnt_wdata (mcnt_wdata),
    .mcnt_wmask (mcnt_wmask),
    .abort      (mid_abort)
  );

  // count memory, the front's port while it holds front_cnt_busy
  logic        count_ren;
  logic [6:0]  count_raddr;
  logic        count_wen;
  logic [6:0]  count_waddr;
  logic [63:0] count_wdata;
  logic [63:0] count_wmask;

  assign count_ren = front_cnt_busy ? fcnt_ren : mcnt_ren;
  assign count_raddr = front_cnt_busy ? fcnt_raddr : mcnt_raddr;
  assign count_wen = front_cnt_busy ? fcnt_wen : mcnt_wen;
  assign count_waddr = front_cnt_busy ? fcnt_waddr : mcnt_waddr;
  assign count_wdata = front_cnt_busy ? fcnt_wdata : mcnt_wdata;
  assign count_wmask = front_cnt_busy ? fcnt_wmask : mcnt_wmask;

  bzd_rf_128x64 u_count (
    .clk   (clk),
    .ren   (count_ren),
    .raddr (count_raddr),
    .rdata (count_rdata),
    .wen   (count_wen),
    .waddr (count_waddr),
    .wdata (count_wdata),
    .wmask (count_wmask)
  );

  // out_ready and done_ready have no port flop and go straight to the valid flop of their channel,
  // because a registered copy would let the top take a beat or a record twice
  bzd_lane_back u_back (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .nv_we      (nv_we),
    .nv_index   (nv_index),
    .nv_data    (nv_data),
    .c_start    (c_start),
    .c_orig     (c_orig),
    .c_nblock   (c_nblock),
    .c_seq      (c_seq),
    .chase_busy (chase_busy),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_keep   (out_keep),
    .out_last   (out_last),
    .out_seq    (out_seq),
    .out_ready  (out_ready),
    .c_done     (c_done),
    .c_crc      (c_crc),
    .c_bytes    (c_bytes)
  );

  bzd_lane_ctl u_ctl (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .load_valid      (load_valid_q),
    .load_data       (load_data_q[31:0]),
    .load_last       (load_last_q),
    .load_bits       (load_bits_q),
    .load_oversize   (load_oversize_q),
    .load_seq        (load_seq_q),
    .load_ready      (load_ready),
    .front_free      (front_free),
    .front_loaded    (front_loaded),
    .a_start         (a_start),
    .a_done          (a_done),
    .a_error         (a_error),
    .a_next          (a_next),
    .a_orig          (a_orig),
    .front_abort     (front_abort),
    .mtf_done        (mtf_done),
    .mtf_nblock      (mtf_nblock),
    .mtf_error       (mtf_error),
    .b_start         (b_start),
    .b_nblock        (b_nblock),
    .b_done          (b_done),
    .mid_abort       (mid_abort),
    .c_start         (c_start),
    .c_orig          (c_orig),
    .c_nblock        (c_nblock),
    .c_seq           (c_seq),
    .chase_busy      (chase_busy),
    .c_done          (c_done),
    .c_crc           (c_crc),
    .c_bytes         (c_bytes),
    .out_valid       (out_valid),
    .done_valid      (done_valid),
    .done_ready      (done_ready),
    .done_seq        (done_seq),
    .done_crc        (done_crc),
    .done_crc_stored (done_crc_stored),
    .done_crc_error  (done_crc_error),
    .done_error      (done_error),
    .done_next       (done_next),
    .done_bytes      (done_bytes),
    .ctl_clear       (ctl_clear_q),
    .stat_           (stat_)
  );

  // chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
