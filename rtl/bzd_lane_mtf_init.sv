module bzd_lane_mtf_init (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [255:0] used_in,
  // the lane's signal list fixes this name, which is also a C library call
  /* verilator lint_off SYMRSVDWORD */
  input  logic         abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic         insert,
  output logic [7:0]   insert_value,
  output logic         busy
);

  logic [255:0] used;
  logic         used_clk;
  logic [15:0]  groups_in;
  logic [15:0]  groups_left;
  logic [3:0]   group;
  logic [15:0]  bits;
  logic [3:0]   top_bit;
  logic [15:0]  bits_left;
  logic [3:0]   next_group;
  logic         emit;
  logic         load;
  logic         running;

  function automatic logic [3:0] highest(input logic [15:0] value);
    highest = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (value[i]) begin
        highest = 4'(i);
      end
    end
  endfunction

  // used set
  bzd_clock_gate u_used_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (used_clk)
  );

  always_ff @(posedge used_clk) begin
    used <= used_in;
  end

  for (genvar g = 0; g < 16; g++) begin : g_groups
    assign groups_in[g] = |used_in[16 * g +: 16];
  end

  // one value a cycle from the top
  assign top_bit = highest(bits);
  assign emit = running & (bits != 16'd0);
  assign bits_left = bits & ~(16'd1 << top_bit);
  assign next_group = highest(groups_left);
  assign load = running & (bits_left == 16'd0) & (groups_left != 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      running <= 1'b0;
      insert <= 1'b0;
    end else begin
      running <= start | (running & ((bits_left != 16'd0) | (groups_left != 16'd0)));
      insert <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      groups_left <= groups_in;
      bits <= 16'd0;
    end else if (load) begin
      groups_left <= groups_left & ~(16'd1 << next_group);
      bits <= used[16 * int'(next_group) +: 16];
      group <= next_group;
    end else begin
      bits <= bits_left;
    end
  end

  always_ff @(posedge clk) begin
    insert_value <= {group, top_bit};
  end

  assign busy = running | insert;

endmodule
