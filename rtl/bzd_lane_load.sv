module bzd_lane_load (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_valid,
  input  logic [63:0] load_data,
  input  logic        load_last,
  input  logic [6:0]  load_bits,
  input  logic        load_oversize,
  input  logic [15:0] load_seq,
  input  logic        load_mark,
  input  logic [14:0] load_mark_offset,
  input  logic        load_mark_rand,
  input  logic        load_mark_ptr,
  output logic        front_free,
  output logic        front_loaded,
  input  logic        claim,
  input  logic        release_buffer,
  output logic [15:0] block_bits,
  output logic        block_oversize,
  output logic [15:0] block_seq,
  output logic [3:0]  mark_valid,
  output logic [59:0] mark_offsets,
  output logic [3:0]  mark_rand,
  output logic [3:0]  mark_ptr,
  input  logic        read_enable,
  input  logic [8:0]  read_word,
  output logic [63:0] read_data
);

  typedef enum logic [1:0] {
    EMPTY,
    FILLING,
    LOADED,
    DECODING
  } state_t;

  state_t      state;
  logic [8:0]  write_word;
  logic [1:0]  mark_count;
  logic        taking;
  logic        read_odd;
  logic        write_even;
  logic        write_odd;
  logic        read_even_word;
  logic        read_odd_word;
  logic [63:0] even_data;
  logic [63:0] odd_data;

  assign front_free = (state == EMPTY);
  assign front_loaded = (state == LOADED);

  assign taking = load_valid && (state == EMPTY || state == FILLING);

  // block state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= EMPTY;
      write_word <= '0;
      mark_count <= '0;
      mark_valid <= '0;
      block_bits <= '0;
      block_oversize <= 1'b0;
      block_seq <= '0;
    end else begin
      if (taking) begin
        write_word <= write_word + 9'd1;
        block_seq <= load_seq;
        state <= FILLING;
        if (load_last) begin
          state <= LOADED;
          block_bits <= {1'b0, write_word, 6'd0} + {9'd0, load_bits};
          block_oversize <= load_oversize;
        end
      end

      if (state == LOADED && claim) begin
        state <= DECODING;
      end

      // an oversize block is claimed and released in the same cycle
      if (release_buffer && (state == DECODING || (state == LOADED && claim))) begin
        state <= EMPTY;
        write_word <= '0;
        mark_count <= '0;
        mark_valid <= '0;
      end

      // marks past the fourth are dropped
      if (taking && load_mark && !mark_valid[3]) begin
        mark_valid[mark_count] <= 1'b1;
        mark_count <= mark_count + 2'd1;
      end
    end
  end

  // decoded write: Verilator drops a variable part-select write as Yosys rewrites it
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (taking && load_mark && !mark_valid[3] && mark_count == 2'(i)) begin
        mark_offsets[15 * i +: 15] <= load_mark_offset;
        mark_rand[i] <= load_mark_rand;
        mark_ptr[i] <= load_mark_ptr;
      end
    end
  end

  // even and odd words
  assign write_even = taking && !write_word[0];
  assign write_odd = taking && write_word[0];
  assign read_even_word = read_enable && !read_word[0];
  assign read_odd_word = read_enable && read_word[0];

  bzd_ram_256x64 u_even (
    .clk   (clk),
    .ce    (write_even || read_even_word),
    .we    (write_even),
    .addr  (write_even ? write_word[8:1] : read_word[8:1]),
    .wdata (load_data),
    .rdata (even_data)
  );

  bzd_ram_256x64 u_odd (
    .clk   (clk),
    .ce    (write_odd || read_odd_word),
    .we    (write_odd),
    .addr  (write_odd ? write_word[8:1] : read_word[8:1]),
    .wdata (load_data),
    .rdata (odd_data)
  );

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_odd <= read_word[0];
    end
  end

  assign read_data = read_odd ? odd_data : even_data;

endmodule
