module bzd_egress_stage #(
  parameter int WIDTH = 313
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_beat,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_beat,
  input  logic             out_ready
);

  // the port's ready only moves this stage, and a beat that meets a stall waits in the spare register
  logic             main_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_beat;
  logic             move;
  logic             push;

  assign in_ready = !spare_valid;
  assign push = in_valid && !spare_valid;
  assign move = !main_valid || out_ready;
  assign out_valid = main_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (move) begin
      main_valid <= spare_valid || push;
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  logic main_clk;
  logic spare_clk;

  bzd_clock_gate u_main_gate (
    .clk     (clk),
    .enable  (move && (spare_valid || push)),
    .scan_en (scan_en),
    .gclk    (main_clk)
  );

  bzd_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (!move && push),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    out_beat <= spare_valid ? spare_beat : in_beat;
  end

  always_ff @(posedge spare_clk) begin
    spare_beat <= in_beat;
  end

endmodule
