module bzd_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic             full,
  output logic [WIDTH-1:0] head
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [WIDTH-1:0]   entries [DEPTH];
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W:0]   count;

  assign empty = count == '0;
  assign full = count == (INDEX_W + 1)'(DEPTH);
  assign head = entries[read_index];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (push && !full) begin
        write_index <= (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop && !empty) begin
        read_index <= (read_index == INDEX_W'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + (INDEX_W + 1)'(push && !full) - (INDEX_W + 1)'(pop && !empty);
    end
  end

  // storage has no reset, an entry is read only after it is written
  always_ff @(posedge clk) begin
    if (push && !full) begin
      entries[write_index] <= push_data;
    end
  end

endmodule
