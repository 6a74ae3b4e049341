module bzd_lane_back (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         nv_we,
  input  logic [10:0]  nv_index,
  input  logic [18:0]  nv_data,
  input  logic         c_start,
  input  logic [10:0]  c_orig,
  input  logic [11:0]  c_nblock,
  input  logic [15:0]  c_seq,
  output logic         chase_busy,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [31:0]  out_keep,
  output logic         out_last,
  output logic [15:0]  out_seq,
  input  logic         out_ready,
  output logic         c_done,
  output logic [31:0]  c_crc,
  output logic [23:0]  c_bytes
);

  logic [7:0]       read_enable;
  logic [7:0]       read_address;
  logic [7:0][18:0] read_data;

  logic             byte_valid;
  logic [7:0]       byte_value;
  logic             byte_last;
  logic             byte_take;

  logic             group_valid;
  logic [3:0][7:0]  group_bytes;
  logic [2:0]       group_count;
  logic             group_last;
  logic             group_take;

  logic [23:0]      byte_count;

  bzd_lane_ptrmem u_ptrmem (
    .clk          (clk),
    .nv_we        (nv_we),
    .nv_index     (nv_index),
    .nv_data      (nv_data),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  bzd_lane_chase u_chase (
    .clk          (clk),
    .rst_n        (rst_n),
    .c_start      (c_start),
    .c_orig       (c_orig),
    .c_nblock     (c_nblock),
    .chase_busy   (chase_busy),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .byte_valid   (byte_valid),
    .byte_value   (byte_value),
    .byte_last    (byte_last),
    .byte_take    (byte_take)
  );

  bzd_lane_rle1 u_rle1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .byte_valid  (byte_valid),
    .byte_value  (byte_value),
    .byte_last   (byte_last),
    .byte_take   (byte_take),
    .group_valid (group_valid),
    .group_bytes (group_bytes),
    .group_count (group_count),
    .group_last  (group_last),
    .group_take  (group_take)
  );

  bzd_lane_crc32 u_crc32 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (group_take),
    .last       (group_last),
    .data_bytes (group_bytes),
    .count      (group_count),
    .crc        (c_crc)
  );

  bzd_lane_pack u_pack (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .seq_push    (c_start),
    .seq_value   (c_seq),
    .group_valid (group_valid),
    .group_bytes (group_bytes),
    .group_count (group_count),
    .group_last  (group_last),
    .group_take  (group_take),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_keep    (out_keep),
    .out_last    (out_last),
    .out_seq     (out_seq),
    .out_ready   (out_ready)
  );

  // block byte count, restarted in the cycle of c_done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_count <= 24'd0;
      c_done <= 1'b0;
    end else begin
      if (group_take) begin
        byte_count <= (c_done ? 24'd0 : byte_count) + {21'd0, group_count};
      end else if (c_done) begin
        byte_count <= 24'd0;
      end
      c_done <= group_take && group_last;
    end
  end

  assign c_bytes = byte_count;

endmodule
