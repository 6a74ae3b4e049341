module bzd_lane_front (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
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
  output logic         front_free,
  output logic         front_loaded,
  input  logic         a_start,
  output logic         hdr_valid,
  output logic [255:0] hdr_used,
  output logic [8:0]   hdr_in_use,
  output logic         sym_valid,
  input  logic         sym_ready,
  output logic [8:0]   sym_value,
  output logic         sym_eob,
  output logic         a_done,
  output logic [3:0]   a_error,
  output logic [1:0]   a_next,
  output logic [31:0]  a_crc,
  output logic [23:0]  a_orig,
  output logic [15:0]  a_seq,
  output logic         front_cnt_busy,
  output logic         fcnt_ren,
  output logic [6:0]   fcnt_raddr,
  input  logic [63:0]  fcnt_rdata,
  output logic         fcnt_wen,
  output logic [6:0]   fcnt_waddr,
  output logic [63:0]  fcnt_wdata,
  output logic [63:0]  fcnt_wmask,
  // the name is fixed by the lane signal list
  /* verilator lint_off SYMRSVDWORD */
  input  logic         abort
  /* verilator lint_on SYMRSVDWORD */
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    LENGTHS,
    TABLES,
    SYMBOLS
  } state_t;

  state_t       state;
  logic         begin_block;
  logic         finish;
  logic [3:0]   finish_error;
  logic [1:0]   finish_next;
  logic         clear;
  logic         release_buffer;

  logic [15:0]  block_bits;
  logic         block_oversize;
  logic [15:0]  block_seq;
  logic [3:0]   mark_valid;
  logic [59:0]  mark_offsets;
  logic [3:0]   mark_rand;
  logic [3:0]   mark_ptr;
  logic         read_enable;
  logic [8:0]   read_word;
  logic [63:0]  read_data;

  logic [19:0]  window;
  logic         window_valid;
  logic [16:0]  remaining;
  logic [15:0]  position;
  logic [4:0]   take_bits;
  logic         advance;
  logic [4:0]   advance_bits;

  logic [4:0]   header_take;
  logic         header_done;
  logic         header_error;
  logic [3:0]   header_error_code;
  logic [31:0]  block_crc;
  logic [23:0]  origin;
  logic [2:0]   groups;
  logic [5:0]   selector_count;
  logic [122:0] selectors;
  logic [8:0]   alpha_size;

  logic [4:0]   codelen_take;
  logic         length_valid;
  logic [4:0]   length;
  logic         length_last;
  logic [2:0]   length_table;
  logic         length_ready;
  logic         codelen_done;
  logic         codelen_error;
  logic [3:0]   codelen_error_code;

  logic         counts_ready;
  logic         tables_done;
  logic         table_read_ready;
  logic         table_read_enable;
  logic [7:0]   table_read_address;
  logic [63:0]  table_read_data;

  logic         huffman_take;
  logic [20:1]  huffman_length;
  logic         huffman_advance;
  logic [4:0]   huffman_advance_bits;
  logic         huffman_done;
  logic [3:0]   huffman_error;
  logic [1:0]   huffman_next;
  logic         huffman_at_mark;
  logic         cut_unmarked;
  logic         delivered_at_mark;
  logic         huffman_mode;

  // phase A sequence
  assign begin_block = a_start && front_loaded && (state == IDLE);
  assign cut_unmarked = block_oversize && (mark_valid == 4'd0);

  // a cut load is decoded only to find whether it ends at a mark, and is oversize otherwise
  assign delivered_at_mark = huffman_done && (huffman_error == bzd_pkg::ERR_NONE) && huffman_at_mark;
  assign huffman_mode = (state == SYMBOLS);

  always_comb begin
    finish = 1'b0;
    finish_error = bzd_pkg::ERR_NONE;
    finish_next = '0;
    if (begin_block && cut_unmarked) begin
      finish = 1'b1;
      finish_error = bzd_pkg::ERR_OVERSIZE;
    end else if (state == HEADER && header_error) begin
      finish = 1'b1;
      finish_error = header_error_code;
    end else if (state == LENGTHS && codelen_error) begin
      finish = 1'b1;
      finish_error = codelen_error_code;
    end else if (state == SYMBOLS && huffman_done) begin
      finish = 1'b1;
      finish_error = huffman_error;
      finish_next = huffman_next;
    end
    if (finish && block_oversize && !(state == SYMBOLS && delivered_at_mark)) begin
      finish_error = bzd_pkg::ERR_OVERSIZE;
      finish_next = '0;
    end
  end

  assign clear = finish || abort;
  assign release_buffer = finish || abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      a_done <= 1'b0;
      a_error <= '0;
      a_next <= '0;
      a_crc <= '0;
      a_orig <= '0;
      a_seq <= '0;
    end else begin
      a_done <= finish && !abort;
      if (finish) begin
        a_error <= finish_error;
        a_next <= finish_next;
        a_crc <= (finish_error == bzd_pkg::ERR_OVERSIZE) ? 32'd0 : block_crc;
        a_orig <= cut_unmarked ? 24'd0 : origin;
        a_seq <= block_seq;
      end
      if (abort || finish) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (begin_block) begin
              state <= HEADER;
            end
          end
          HEADER: begin
            if (header_done) begin
              state <= LENGTHS;
            end
          end
          LENGTHS: begin
            if (codelen_done) begin
              state <= TABLES;
            end
          end
          TABLES: begin
            if (counts_ready) begin
              state <= SYMBOLS;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // the huffman setup overlaps the last table copy, which still reads the count memory
  assign front_cnt_busy = (state == HEADER) || (state == LENGTHS) || (state == TABLES) || (state == SYMBOLS && !tables_done);

  bzd_lane_load u_load (
    .clk              (clk),
    .rst_n            (rst_n),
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
    .front_free       (front_free),
    .front_loaded     (front_loaded),
    .claim            (begin_block),
    .release_buffer   (release_buffer),
    .block_bits       (block_bits),
    .block_oversize   (block_oversize),
    .block_seq        (block_seq),
    .mark_valid       (mark_valid),
    .mark_offsets     (mark_offsets),
    .mark_rand        (mark_rand),
    .mark_ptr         (mark_ptr),
    .read_enable      (read_enable),
    .read_word        (read_word),
    .read_data        (read_data)
  );

  // shared bit reader
  assign take_bits = header_take | codelen_take;
  assign advance = huffman_mode ? huffman_advance : (take_bits != 5'd0);
  assign advance_bits = huffman_mode ? huffman_advance_bits : take_bits;

  bzd_lane_bitreader u_bitreader (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .start          (begin_block && !cut_unmarked),
    .block_bits     (block_bits),
    .read_enable    (read_enable),
    .read_word      (read_word),
    .read_data      (read_data),
    .window         (window),
    .window_valid   (window_valid),
    .remaining      (remaining),
    .position       (position),
    .huffman_mode   (huffman_mode),
    .huffman_take   (huffman_take),
    .huffman_length (huffman_length),
    .take_bits      (take_bits),
    .advance        (advance),
    .advance_bits   (advance_bits)
  );

  bzd_lane_header u_header (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .start          (begin_block && !cut_unmarked),
    .window         (window),
    .window_valid   (window_valid),
    .remaining      (remaining),
    .take_bits      (header_take),
    .done           (header_done),
    .error          (header_error),
    .error_code     (header_error_code),
    .block_crc      (block_crc),
    .origin         (origin),
    .map_valid      (hdr_valid),
    .used           (hdr_used),
    .in_use         (hdr_in_use),
    .groups         (groups),
    .selector_count (selector_count),
    .selectors      (selectors)
  );

  assign alpha_size = hdr_in_use + 9'd2;

  bzd_lane_codelen u_codelen (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .start        (header_done),
    .groups       (groups),
    .alpha_size   (alpha_size),
    .window       (window),
    .window_valid (window_valid),
    .remaining    (remaining),
    .take_bits    (codelen_take),
    .length_valid (length_valid),
    .length       (length),
    .length_last  (length_last),
    .length_table (length_table),
    .length_ready (length_ready),
    .done         (codelen_done),
    .error        (codelen_error),
    .error_code   (codelen_error_code)
  );

  bzd_lane_tables u_tables (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (clear),
    .groups             (groups),
    .alpha_size         (alpha_size),
    .length_valid       (length_valid),
    .length             (length),
    .length_last        (length_last),
    .length_table       (length_table),
    .length_ready       (length_ready),
    .counts_ready       (counts_ready),
    .tables_done        (tables_done),
    .fcnt_ren           (fcnt_ren),
    .fcnt_raddr         (fcnt_raddr),
    .fcnt_rdata         (fcnt_rdata),
    .fcnt_wen           (fcnt_wen),
    .fcnt_waddr         (fcnt_waddr),
    .fcnt_wdata         (fcnt_wdata),
    .fcnt_wmask         (fcnt_wmask),
    .table_read_enable  (table_read_enable),
    .table_read_address (table_read_address),
    .table_read_data    (table_read_data),
    .table_read_ready   (table_read_ready)
  );

  bzd_lane_huffman u_huffman (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .clear              (clear),
    .start              (state == TABLES && counts_ready),
    .selector_count     (selector_count),
    .selectors          (selectors),
    .block_bits         (block_bits),
    .mark_valid         (mark_valid),
    .mark_offsets       (mark_offsets),
    .mark_rand          (mark_rand),
    .mark_ptr           (mark_ptr),
    .window             (window),
    .window_valid       (window_valid),
    .remaining          (remaining),
    .position           (position),
    .take               (huffman_take),
    .length_onehot      (huffman_length),
    .advance            (huffman_advance),
    .advance_bits       (huffman_advance_bits),
    .table_read_enable  (table_read_enable),
    .table_read_address (table_read_address),
    .table_read_data    (table_read_data),
    .table_read_ready   (table_read_ready),
    .tables_done        (tables_done),
    .sym_valid          (sym_valid),
    .sym_ready          (sym_ready),
    .sym_value          (sym_value),
    .sym_eob            (sym_eob),
    .done               (huffman_done),
    .error_code         (huffman_error),
    .next_reasons       (huffman_next),
    .ended_at_mark      (huffman_at_mark)
  );

endmodule
