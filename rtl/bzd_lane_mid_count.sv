module bzd_lane_mid_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  // the lane's signal list fixes this name, which is also a C library call
  /* verilator lint_off SYMRSVDWORD */
  input  logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic        req_valid,
  input  logic        req_prefix,
  input  logic        req_report,
  input  logic [7:0]  req_byte,
  input  logic [11:0] req_increment,
  input  logic [10:0] req_tag,
  output logic        busy,
  output logic        result_valid,
  output logic [10:0] result_old,
  output logic [7:0]  result_byte,
  output logic [10:0] result_tag,
  output logic        mcnt_ren,
  output logic [6:0]  mcnt_raddr,
  input  logic [63:0] mcnt_rdata,
  output logic        mcnt_wen,
  output logic [6:0]  mcnt_waddr,
  output logic [63:0] mcnt_wdata,
  output logic [63:0] mcnt_wmask
);

  logic         read_valid;
  logic         read_prefix;
  logic         read_report;
  logic [7:0]   read_byte;
  logic [11:0]  read_increment;
  logic [10:0]  read_tag;

  logic         update_valid;
  logic         update_prefix;
  logic         update_report;
  logic [7:0]   update_byte;
  logic [11:0]  update_increment;
  logic [10:0]  update_tag;
  logic         update_written;

  logic         write_valid;
  logic         write_prefix;
  logic         write_report;
  logic         write_full;
  logic [7:0]   write_byte;
  logic [11:0]  write_base;
  logic [11:0]  write_addend;
  logic [11:0]  write_odd;
  logic [10:0]  write_tag;
  logic [11:0]  write_sum;

  logic         retire_valid;
  logic         retire_prefix;
  logic [7:0]   retire_byte;
  logic [11:0]  retire_value;

  logic [127:0] written;
  logic         written_enable;
  logic         written_clk;

  logic [11:0]  stored;
  logic [11:0]  even;
  logic [11:0]  odd;
  logic         hit_write;
  logic         hit_retire;
  logic         word_pending;
  logic         full_word;
  logic [11:0]  old;
  logic [11:0]  prefix_next;

  // a count never passes 2,048, so only the low 12 bits of each half are kept
  logic [39:0]  unused_rdata;
  assign unused_rdata = {mcnt_rdata[63:44], mcnt_rdata[31:12]};

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_prefix <= req_prefix;
    read_report <= req_report;
    read_byte <= req_byte;
    read_increment <= req_increment;
    read_tag <= req_tag;
  end

  assign mcnt_ren = read_valid;
  assign mcnt_raddr = read_byte[7:1];

  // update stage
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_prefix <= read_prefix;
    update_report <= read_report;
    update_byte <= read_byte;
    update_increment <= read_increment;
    update_tag <= read_tag;
    update_written <= written[read_byte[7:1]];
  end

  assign stored = update_byte[0] ? mcnt_rdata[43:32] : mcnt_rdata[11:0];
  assign even = update_written ? mcnt_rdata[11:0] : 12'd0;
  assign odd = update_written ? mcnt_rdata[43:32] : 12'd0;

  // the memory has not yet seen the two writes in flight, so those are bypassed by counter
  assign hit_write = write_valid & !write_prefix & (write_byte == update_byte);
  assign hit_retire = retire_valid & !retire_prefix & (retire_byte == update_byte);

  always_comb begin
    if (hit_write) begin
      old = write_sum;
    end else if (hit_retire) begin
      old = retire_value;
    end else if (update_written) begin
      old = stored;
    end else begin
      old = 12'd0;
    end
  end

  // the first write of a word in the block clears its other half too
  assign word_pending = (write_valid & (write_byte[7:1] == update_byte[7:1])) | (retire_valid & (retire_byte[7:1] == update_byte[7:1]));
  assign full_word = !update_written & !word_pending;

  // running prefix sum
  assign prefix_next = (update_byte[7:1] == 7'd0) ? 12'd0 : (write_base + write_addend + write_odd);

  // write stage
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_prefix <= update_prefix;
    write_report <= update_report;
    write_byte <= update_byte;
    write_tag <= update_tag;
    write_full <= update_prefix | full_word;
    write_odd <= odd;
    if (update_prefix) begin
      write_base <= prefix_next;
      write_addend <= even;
    end else begin
      write_base <= old;
      write_addend <= update_increment;
    end
  end

  // the adder follows the register so that the read data passes only multiplexers
  assign write_sum = write_base + write_addend;

  assign mcnt_wen = write_valid;
  assign mcnt_waddr = write_byte[7:1];

  assign mcnt_wdata[63:32] = {20'd0, (write_prefix | write_byte[0]) ? write_sum : 12'd0};
  assign mcnt_wdata[31:0] = {20'd0, write_prefix ? write_base : write_byte[0] ? 12'd0 : write_sum};

  assign mcnt_wmask = {{32{write_full | write_byte[0]}}, {32{write_full | !write_byte[0]}}};

  assign result_valid = write_valid & write_report;
  assign result_old = write_base[10:0];
  assign result_byte = write_byte;
  assign result_tag = write_tag;

  // retire stage
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_prefix <= write_prefix;
    retire_byte <= write_byte;
    retire_value <= write_sum;
  end

  // first-touch vector
  assign written_enable = clear | write_valid;

  bzd_clock_gate u_written_gate (
    .clk     (clk),
    .enable  (written_enable),
    .scan_en (scan_en),
    .gclk    (written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (clear) begin
      written <= 128'd0;
    end else begin
      written[write_byte[7:1]] <= 1'b1;
    end
  end

  assign busy = read_valid | update_valid | write_valid;

endmodule
