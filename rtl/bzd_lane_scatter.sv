module bzd_lane_scatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        b_start,
  input  logic [11:0] b_nblock,
  // the lane's signal list fixes this name, which is also a C library call
  /* verilator lint_off SYMRSVDWORD */
  input  logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic        b_done,
  output logic        mem_re,
  output logic [7:0]  mem_addr,
  input  logic [63:0] mem_rdata,
  output logic        count_valid,
  output logic        count_prefix,
  output logic [7:0]  count_byte,
  output logic [10:0] count_tag,
  input  logic        count_busy
);

  typedef enum logic [2:0] {
    IDLE,
    PREFIX,
    GAP,
    SCATTER,
    DRAIN
  } state_t;

  state_t      state;
  logic [11:0] index;
  logic [11:0] last_index;
  logic        empty;
  logic        read_pending;
  logic [63:0] bytes;
  logic        bytes_clk;

  // 128 prefix words, two idle cycles, then one byte a cycle
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= IDLE;
      index <= 12'd0;
      b_done <= 1'b0;
    end else begin
      b_done <= 1'b0;
      case (state)
        IDLE: begin
          if (b_start) begin
            state <= PREFIX;
            index <= 12'd0;
          end
        end
        PREFIX: begin
          if (index == 12'd127) begin
            state <= GAP;
            index <= 12'd0;
          end else begin
            index <= index + 12'd1;
          end
        end
        // the last prefix write must reach the memory before the first byte reads its word
        GAP: begin
          if (index == 12'd1 && empty) begin
            state <= DRAIN;
          end else if (index == 12'd1) begin
            state <= SCATTER;
            index <= 12'd0;
          end else begin
            index <= index + 12'd1;
          end
        end
        SCATTER: begin
          if (index == last_index) begin
            state <= DRAIN;
          end else begin
            index <= index + 12'd1;
          end
        end
        DRAIN: begin
          if (!count_busy) begin
            state <= IDLE;
            b_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (b_start) begin
      last_index <= b_nblock - 12'd1;
      empty <= b_nblock == 12'd0;
    end
  end

  // output bytes read a word ahead
  assign mem_re = ((state == PREFIX) & (index == 12'd0)) | ((state == SCATTER) & (index[2:0] == 3'd6));
  assign mem_addr = (state == SCATTER) ? (index[10:3] + 8'd1) : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= mem_re;
    end
  end

  bzd_clock_gate u_bytes_gate (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (bytes_clk)
  );

  always_ff @(posedge bytes_clk) begin
    bytes <= mem_rdata;
  end

  // count requests
  assign count_valid = (state == PREFIX) | (state == SCATTER);
  assign count_prefix = state == PREFIX;
  assign count_byte = (state == PREFIX) ? {index[6:0], 1'b0} : bytes[8 * int'(index[2:0]) +: 8];
  assign count_tag = index[10:0];

endmodule
