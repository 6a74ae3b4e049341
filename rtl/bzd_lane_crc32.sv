module bzd_lane_crc32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        last,
  input  logic [31:0] data_bytes,
  input  logic [2:0]  count,
  output logic [31:0] crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  function automatic logic [31:0] crc_byte(input logic [31:0] state, input logic [7:0] value);
    logic [31:0] result;
    result = state;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (result[31] ^ value[bit_index]) begin
        result = {result[30:0], 1'b0} ^ POLYNOMIAL;
      end else begin
        result = {result[30:0], 1'b0};
      end
    end
    return result;
  endfunction

  // row i of the update for n bytes selects the bits of {bytes, state} that feed bit i,
  // kept as one flat vector because Icarus takes no packed array parameter
  function automatic logic [8191:0] update_rows();
    logic [8191:0] rows;
    logic [31:0] state;
    logic [31:0] values;
    logic [31:0] column;
    rows = '0;
    for (int input_bit = 0; input_bit < 64; input_bit++) begin
      state = (input_bit < 32) ? (32'd1 << input_bit) : 32'd0;
      values = (input_bit < 32) ? 32'd0 : (32'd1 << (input_bit - 32));
      column = state;
      for (int bytes = 0; bytes < 4; bytes++) begin
        column = crc_byte(column, values[8 * bytes +: 8]);
        for (int output_bit = 0; output_bit < 32; output_bit++) begin
          rows[(bytes * 32 + output_bit) * 64 + input_bit] = column[output_bit];
        end
      end
    end
    return rows;
  endfunction

  localparam logic [8191:0] ROWS = update_rows();

  logic [31:0]      remainder;
  logic [63:0]      operand;
  logic [3:0][31:0] stepped;
  logic [31:0]      next_remainder;

  // a group is one to four bytes, byte 0 first, each count a flat xor of state and bytes
  assign operand = {data_bytes, remainder};

  for (genvar bytes = 0; bytes < 4; bytes++) begin : g_bytes
    for (genvar output_bit = 0; output_bit < 32; output_bit++) begin : g_bit
      assign stepped[bytes][output_bit] = ^(operand & ROWS[(bytes * 32 + output_bit) * 64 +: 64]);
    end
  end

  always_comb begin
    case (count)
      3'd1: next_remainder = stepped[0];
      3'd2: next_remainder = stepped[1];
      3'd3: next_remainder = stepped[2];
      default: next_remainder = stepped[3];
    endcase
  end

  // the remainder restarts after the last group, and the result waits in its own register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remainder <= 32'hFFFFFFFF;
    end else if (enable) begin
      remainder <= last ? 32'hFFFFFFFF : next_remainder;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && last) begin
      crc <= ~next_remainder;
    end
  end

endmodule
