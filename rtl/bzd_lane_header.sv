module bzd_lane_header (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         start,
  input  logic [19:0]  window,
  input  logic         window_valid,
  input  logic [16:0]  remaining,
  output logic [4:0]   take_bits,
  output logic         done,
  output logic         error,
  output logic [3:0]   error_code,
  output logic [31:0]  block_crc,
  output logic [23:0]  origin,
  output logic         map_valid,
  output logic [255:0] used,
  output logic [8:0]   in_use,
  output logic [2:0]   groups,
  output logic [5:0]   selector_count,
  output logic [122:0] selectors
);

  typedef enum logic [3:0] {
    IDLE,
    CRC_HIGH,
    CRC_LOW,
    RANDOMISED,
    ORIGIN_HIGH,
    ORIGIN_LOW,
    MAP_RANGES,
    MAP_BYTES,
    MAP_CHECK,
    GROUPS,
    SELECTOR_COUNT,
    SELECTOR_VALUES,
    FINISHED
  } state_t;

  state_t      state;
  logic [15:0] msb;
  logic [4:0]  width;
  logic        overrun;
  logic        step;
  logic [15:0] ranges;
  logic [3:0]  range;
  logic [4:0]  range_bits;
  logic [5:0]  selector_index;
  logic [17:0] order;
  logic [5:0]  ones;
  logic        all_ones;
  logic [2:0]  mtf_index;
  logic [2:0]  mtf_value;
  logic [17:0] order_next;
  logic [1:0]  pair_count [8];
  logic [2:0]  quad_count [4];
  logic [3:0]  octet_count [2];
  logic [4:0]  byte_count;
  logic [14:0] selector_field;
  logic [15:0] crc_mask;

  // fields are read most significant bit first
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      msb[15 - i] = window[i];
    end
  end

  assign range_bits = ranges[range] ? 5'd16 : 5'd0;
  assign selector_field = msb[15:1];

  // a selector is a run of ones ended by a zero, shorter than the table count
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      ones[i] = (i < 32'(groups)) ? window[i] : 1'b1;
    end
    all_ones = &ones;
    mtf_index = 3'd0;
    for (int i = 5; i >= 0; i--) begin
      if (!window[i]) begin
        mtf_index = 3'(i);
      end
    end
  end

  always_comb begin
    mtf_value = order[3 * mtf_index +: 3];
    order_next = order;
    for (int i = 1; i < 6; i++) begin
      if (i <= 32'(mtf_index)) begin
        order_next[3 * i +: 3] = order[3 * (i - 1) +: 3];
      end
    end
    order_next[2:0] = mtf_value;
  end

  always_comb begin
    case (state)
      CRC_HIGH: width = 5'd16;
      CRC_LOW: width = 5'd16;
      RANDOMISED: width = 5'd1;
      ORIGIN_HIGH: width = 5'd12;
      ORIGIN_LOW: width = 5'd12;
      MAP_RANGES: width = 5'd16;
      MAP_BYTES: width = range_bits;
      GROUPS: width = 5'd3;
      SELECTOR_COUNT: width = 5'd15;
      SELECTOR_VALUES: width = all_ones ? {2'd0, groups} : {2'd0, mtf_index} + 5'd1;
      default: width = 5'd0;
    endcase
  end

  // bytes in use per range
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pair_count[i] = {1'b0, window[2 * i]} + {1'b0, window[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      quad_count[i] = {1'b0, pair_count[2 * i]} + {1'b0, pair_count[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      octet_count[i] = {1'b0, quad_count[2 * i]} + {1'b0, quad_count[2 * i + 1]};
    end
    byte_count = {1'b0, octet_count[0]} + {1'b0, octet_count[1]};
  end

  assign crc_mask = ~(16'hffff >> remaining[3:0]);

  assign step = window_valid && (state != IDLE) && (state != MAP_CHECK) && (state != FINISHED);
  assign overrun = remaining < {12'd0, width};
  assign take_bits = step ? width : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= IDLE;
      done <= 1'b0;
      error <= 1'b0;
      error_code <= '0;
      map_valid <= 1'b0;
      block_crc <= '0;
      origin <= '0;
      in_use <= '0;
      groups <= '0;
      selector_count <= '0;
      selector_index <= '0;
      range <= '0;
    end else begin
      done <= 1'b0;
      error <= 1'b0;
      map_valid <= 1'b0;
      if (start) begin
        state <= CRC_HIGH;
        block_crc <= '0;
        origin <= '0;
        in_use <= '0;
        range <= '0;
        selector_index <= '0;
        order <= {3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
      end else if (step && overrun) begin
        state <= FINISHED;
        error <= 1'b1;
        error_code <= bzd_pkg::ERR_OVERRUN;

        // a short block keeps the crc bits it has, the rest read as zero
        if (state == CRC_HIGH) begin
          block_crc[31:16] <= msb & crc_mask;
        end
        if (state == CRC_LOW) begin
          block_crc[15:0] <= msb & crc_mask;
        end
      end else if (state == MAP_CHECK) begin
        if (in_use == 9'd0) begin
          state <= FINISHED;
          error <= 1'b1;
          error_code <= bzd_pkg::ERR_SYMBOL_MAP;
        end else begin
          state <= GROUPS;
          map_valid <= 1'b1;
        end
      end else if (step) begin
        case (state)
          CRC_HIGH: begin
            block_crc[31:16] <= msb[15:0];
            state <= CRC_LOW;
          end
          CRC_LOW: begin
            block_crc[15:0] <= msb[15:0];
            state <= RANDOMISED;
          end
          RANDOMISED: begin
            if (msb[15]) begin
              state <= FINISHED;
              error <= 1'b1;
              error_code <= bzd_pkg::ERR_RANDOMISED;
            end else begin
              state <= ORIGIN_HIGH;
            end
          end
          ORIGIN_HIGH: begin
            origin[23:12] <= msb[15:4];
            state <= ORIGIN_LOW;
          end
          ORIGIN_LOW: begin
            origin[11:0] <= msb[15:4];
            state <= MAP_RANGES;
          end
          MAP_RANGES: begin
            ranges <= window[15:0];
            state <= MAP_BYTES;
          end
          MAP_BYTES: begin
            if (ranges[range]) begin
              in_use <= in_use + {4'd0, byte_count};
            end
            range <= range + 4'd1;
            if (range == 4'd15) begin
              state <= MAP_CHECK;
            end
          end
          GROUPS: begin
            groups <= msb[15:13];
            if (msb[15:13] < 3'd2 || msb[15:13] > 3'd6) begin
              state <= FINISHED;
              error <= 1'b1;
              error_code <= bzd_pkg::ERR_GROUPS;
            end else begin
              state <= SELECTOR_COUNT;
            end
          end
          SELECTOR_COUNT: begin
            selector_count <= selector_field[5:0];
            if (selector_field == 15'd0 || selector_field > 15'd41) begin
              state <= FINISHED;
              error <= 1'b1;
              error_code <= bzd_pkg::ERR_SELECTORS;
            end else begin
              state <= SELECTOR_VALUES;
            end
          end
          SELECTOR_VALUES: begin
            if (all_ones) begin
              state <= FINISHED;
              error <= 1'b1;
              error_code <= bzd_pkg::ERR_SELECTOR_VALUE;
            end else begin
              order <= order_next;
              selector_index <= selector_index + 6'd1;
              if (selector_index + 6'd1 == selector_count) begin
                state <= FINISHED;
                done <= 1'b1;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // symbol map, gated per range
  for (genvar m = 0; m < 16; m++) begin : g_range
    logic        range_clk;
    logic [15:0] range_used;

    bzd_clock_gate u_range_gate (
      .clk     (clk),
      .enable  (state == MAP_BYTES && step && range == 4'(m)),
      .scan_en (scan_en),
      .gclk    (range_clk)
    );

    always_ff @(posedge range_clk) begin
      range_used <= ranges[m] ? window[15:0] : 16'd0;
    end

    assign used[16 * m +: 16] = range_used;
  end

  // selector list

  // decoded write: Verilator drops a variable part-select write as Yosys rewrites it
  always_ff @(posedge clk) begin
    for (int i = 0; i < 41; i++) begin
      if (state == SELECTOR_VALUES && step && !overrun && !all_ones && selector_index == 6'(i)) begin
        selectors[3 * i +: 3] <= mtf_value;
      end
    end
  end

endmodule
