module bzd_lane_chase (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             c_start,
  input  logic [10:0]      c_orig,
  input  logic [11:0]      c_nblock,
  output logic             chase_busy,
  output logic [7:0]       read_enable,
  output logic [7:0]       read_address,
  input  logic [7:0][18:0] read_data,
  output logic             byte_valid,
  output logic [7:0]       byte_value,
  output logic             byte_last,
  input  logic             byte_take
);

  localparam int DEPTH = 4;

  logic [11:0]            remaining;
  logic                   issued;
  logic                   issued_last;
  logic [2:0]             bank;
  logic [10:0]            held_pointer;
  logic [18:0]            entry;
  logic [10:0]            pointer;
  logic                   issue;
  logic [DEPTH-1:0][8:0]  queue;
  logic [1:0]             head;
  logic [1:0]             tail;
  logic [2:0]             count;
  logic [8:0]             head_entry;
  logic                   pop;

  // the next address comes straight from the selected bank word, so the read, the select and the
  // fan-out to all eight banks share one cycle
  assign entry = read_data[bank];
  assign pointer = issued ? entry[18:8] : held_pointer;

  // a bank word is valid for one cycle only, so a read is issued only when its byte has a place in the queue
  assign issue = (remaining != 12'd0) && ((count + {2'd0, issued}) < 3'(DEPTH));

  assign read_address = pointer[10:3];

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      read_enable[index] = issue && (pointer[2:0] == 3'(index));
    end
  end

  assign chase_busy = (remaining != 12'd0) || issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 12'd0;
      issued <= 1'b0;
    end else if (c_start) begin
      remaining <= c_nblock;
      issued <= 1'b0;
    end else begin
      remaining <= remaining - {11'd0, issue};
      issued <= issue;
    end
  end

  always_ff @(posedge clk) begin
    held_pointer <= c_start ? c_orig : pointer;
    bank <= pointer[2:0];
    issued_last <= remaining == 12'd1;
  end

  // byte queue towards the expander
  assign byte_valid = count != 3'd0;
  assign head_entry = queue[head];
  assign byte_value = head_entry[7:0];
  assign byte_last = head_entry[8];
  assign pop = byte_valid && byte_take;

  always_ff @(posedge clk) begin
    if (issued) begin
      queue[tail] <= {issued_last, entry[7:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      head <= head + {1'b0, pop};
      tail <= tail + {1'b0, issued};
      count <= count + {2'd0, issued} - {2'd0, pop};
    end
  end

endmodule
