module bzd_lane_mtf_list (
  input  logic       clk,
  input  logic       scan_en,
  input  logic [7:0] next_position,
  input  logic       step,
  input  logic       insert,
  input  logic [7:0] insert_value,
  output logic [7:0] front,
  output logic [7:0] selected
);

  localparam int GROUPS = 16;

  logic [127:0]  positions;
  logic [3:0]    position_top;
  logic [2047:0] entries;
  logic [7:0]    group_selected [GROUPS];
  logic [7:0]    entry_in;

  // one position copy per group of 16 entries and one for the group select, kept apart in synthesis
  for (genvar g = 0; g < GROUPS; g++) begin : g_position
    logic [7:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= next_position;
    end

    assign positions[8 * g +: 8] = copy;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    position_top <= next_position[7:4];
  end

  // read of entry[position]
  for (genvar g = 0; g < GROUPS; g++) begin : g_select
    assign group_selected[g] = entries[8 * (16 * g + int'(positions[8 * g +: 4])) +: 8];
  end

  assign selected = group_selected[position_top];
  assign front = entries[7:0];
  assign entry_in = insert ? insert_value : selected;

  // shift behind per-entry clock gates
  for (genvar k = 0; k < 256; k++) begin : g_entry
    logic       enable;
    logic       entry_clk;
    logic [7:0] value;

    if (k == 0) begin : g_head
      assign enable = insert | step;
    end else begin : g_tail
      assign enable = insert | (step & (8'(k) <= positions[8 * (k / 16) +: 8]));
    end

    bzd_clock_gate u_gate (
      .clk     (clk),
      .enable  (enable),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    if (k == 0) begin : g_head_flop
      always_ff @(posedge entry_clk) begin
        value <= entry_in;
      end
    end else begin : g_tail_flop
      always_ff @(posedge entry_clk) begin
        value <= entries[8 * (k - 1) +: 8];
      end
    end

    assign entries[8 * k +: 8] = value;
  end

endmodule
