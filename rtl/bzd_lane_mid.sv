module bzd_lane_mid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hdr_valid,
  input  logic [255:0] hdr_used,
  input  logic [8:0]   hdr_in_use,
  input  logic         sym_valid,
  output logic         sym_ready,
  input  logic [8:0]   sym_value,
  input  logic         sym_eob,
  output logic         mtf_done,
  output logic [11:0]  mtf_nblock,
  output logic [3:0]   mtf_error,
  input  logic         b_start,
  input  logic [11:0]  b_nblock,
  output logic         b_done,
  output logic         nv_we,
  output logic [10:0]  nv_index,
  output logic [18:0]  nv_data,
  output logic         mcnt_ren,
  output logic [6:0]   mcnt_raddr,
  input  logic [63:0]  mcnt_rdata,
  output logic         mcnt_wen,
  output logic [6:0]   mcnt_waddr,
  output logic [63:0]  mcnt_wdata,
  output logic [63:0]  mcnt_wmask,
  // the lane's signal list fixes this name, which is also a C library call
  /* verilator lint_off SYMRSVDWORD */
  input  logic         abort
  /* verilator lint_on SYMRSVDWORD */
);

  logic        mtf_count_valid;
  logic [7:0]  mtf_count_byte;
  logic [11:0] mtf_count_increment;
  logic        mtf_mem_we;
  logic [7:0]  mtf_mem_addr;
  logic [63:0] mtf_mem_wdata;

  logic        scatter_count_valid;
  logic        scatter_count_prefix;
  logic [7:0]  scatter_count_byte;
  logic [10:0] scatter_count_tag;
  logic        scatter_mem_re;
  logic [7:0]  scatter_mem_addr;

  logic        count_valid;
  logic        count_prefix;
  logic        count_report;
  logic [7:0]  count_byte;
  logic [11:0] count_increment;
  logic        count_busy;
  logic        result_valid;
  logic [10:0] result_old;
  logic [7:0]  result_byte;
  logic [10:0] result_tag;

  logic        mem_ce;
  logic [7:0]  mem_addr;
  logic [63:0] mem_rdata;

  // the list is built from the used set alone, so the count of values in use is not needed
  logic [8:0]  unused_in_use;
  assign unused_in_use = hdr_in_use;

  // phase A
  bzd_lane_mtf u_mtf (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hdr_valid       (hdr_valid),
    .hdr_used        (hdr_used),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_value       (sym_value),
    .sym_eob         (sym_eob),
    .abort           (abort),
    .count_busy      (count_busy),
    .mtf_done        (mtf_done),
    .mtf_nblock      (mtf_nblock),
    .mtf_error       (mtf_error),
    .count_valid     (mtf_count_valid),
    .count_byte      (mtf_count_byte),
    .count_increment (mtf_count_increment),
    .mem_we          (mtf_mem_we),
    .mem_addr        (mtf_mem_addr),
    .mem_wdata       (mtf_mem_wdata)
  );

  // phase B
  bzd_lane_scatter u_scatter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .b_start      (b_start),
    .b_nblock     (b_nblock),
    .abort        (abort),
    .b_done       (b_done),
    .mem_re       (scatter_mem_re),
    .mem_addr     (scatter_mem_addr),
    .mem_rdata    (mem_rdata),
    .count_valid  (scatter_count_valid),
    .count_prefix (scatter_count_prefix),
    .count_byte   (scatter_count_byte),
    .count_tag    (scatter_count_tag),
    .count_busy   (count_busy)
  );

  // count requests from both phases
  assign count_valid = mtf_count_valid | scatter_count_valid;
  assign count_prefix = scatter_count_valid & scatter_count_prefix;
  assign count_report = scatter_count_valid & !scatter_count_prefix;
  assign count_byte = scatter_count_valid ? scatter_count_byte : mtf_count_byte;
  assign count_increment = scatter_count_valid ? 12'd1 : mtf_count_increment;

  bzd_lane_mid_count u_count (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (hdr_valid),
    .abort         (abort),
    .req_valid     (count_valid),
    .req_prefix    (count_prefix),
    .req_report    (count_report),
    .req_byte      (count_byte),
    .req_increment (count_increment),
    .req_tag       (scatter_count_tag),
    .busy          (count_busy),
    .result_valid  (result_valid),
    .result_old    (result_old),
    .result_byte   (result_byte),
    .result_tag    (result_tag),
    .mcnt_ren      (mcnt_ren),
    .mcnt_raddr    (mcnt_raddr),
    .mcnt_rdata    (mcnt_rdata),
    .mcnt_wen      (mcnt_wen),
    .mcnt_waddr    (mcnt_waddr),
    .mcnt_wdata    (mcnt_wdata),
    .mcnt_wmask    (mcnt_wmask)
  );

  // next-pointer entry j = {i, b}
  assign nv_we = result_valid;
  assign nv_index = result_old;
  assign nv_data = {result_tag, result_byte};

  // move-to-front output memory
  assign mem_ce = mtf_mem_we | scatter_mem_re;
  assign mem_addr = mtf_mem_we ? mtf_mem_addr : scatter_mem_addr;

  bzd_ram_256x64 u_mtf_ram (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mtf_mem_we),
    .addr  (mem_addr),
    .wdata (mtf_mem_wdata),
    .rdata (mem_rdata)
  );

endmodule
