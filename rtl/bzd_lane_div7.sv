module bzd_lane_div7 (
  input  logic [8:0] rank,
  output logic [5:0] word,
  output logic [2:0] slot
);

  // the low product bits are the fraction
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  // rank * 293 / 2048 is exact for ranks up to 258, and rank - 7 * word is rank + word modulo 8
  assign product = {8'd0, rank} * 17'd293;
  assign word = product[16:11];
  assign slot = rank[2:0] + word[2:0];

endmodule
