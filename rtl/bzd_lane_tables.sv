module bzd_lane_tables (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [2:0]  groups,
  input  logic [8:0]  alpha_size,
  input  logic        length_valid,
  input  logic [4:0]  length,
  input  logic        length_last,
  input  logic [2:0]  length_table,
  output logic        length_ready,
  output logic        counts_ready,
  output logic        tables_done,
  output logic        fcnt_ren,
  output logic [6:0]  fcnt_raddr,
  input  logic [63:0] fcnt_rdata,
  output logic        fcnt_wen,
  output logic [6:0]  fcnt_waddr,
  output logic [63:0] fcnt_wdata,
  output logic [63:0] fcnt_wmask,
  input  logic        table_read_enable,
  input  logic [7:0]  table_read_address,
  output logic [63:0] table_read_data,
  output logic        table_read_ready
);

  // the count memory holds lengths in 22 words and sorted symbols in 37 words for each table parity
  localparam logic [6:0] SCRATCH = 7'd44;

  logic              accept;
  logic [20:1][8:0]  count;
  logic [20:1][8:0]  start_rank;
  logic [59:0]       pack;
  logic [59:0]       pack_next;
  logic [3:0]        pack_fill;
  logic [4:0]        pack_word;
  logic              collected;
  logic [2:0]        collect_table;
  logic [4:0]        eob_length;
  logic              length_write;
  logic [6:0]        length_write_address;
  logic [59:0]       length_write_data;
  logic [1:0]        count_word;
  logic              count_write;
  logic [7:0]        count_write_address;
  logic [63:0]       count_write_data;
  logic [20:0][8:0]  count_slots;
  logic              handoff;

  logic              sorting;
  logic [2:0]        sort_table;
  logic [20:1][8:0]  rank;
  logic [8:0]        sort_symbol;
  logic [3:0]        word_slot;
  logic [59:0]       word_current;
  logic              word_current_valid;
  logic [59:0]       word_next;
  logic              word_next_valid;
  logic              word_in_flight;
  logic [4:0]        word_read;
  logic              sort_read;
  logic              sort_go;
  logic              sort_step;
  logic [4:0]        sort_length;
  logic              word_take;
  logic              word_empty;
  logic              word_direct;
  logic [8:0]        last_symbol;
  logic              scatter_valid;
  logic [8:0]        scatter_rank;
  logic [8:0]        scatter_symbol;
  logic [5:0]        scatter_word;
  logic [2:0]        scatter_slot;
  logic              sort_last;
  logic              scatter_last;
  logic [2:0]        scatter_table;
  logic              scatter_done;

  logic              copying;
  logic [2:0]        copy_table;
  logic [5:0]        copy_issue;
  logic              copy_read;
  logic              copy_in_flight;
  logic [5:0]        copy_word;
  logic [7:0]        copy_base;
  logic [2:0]        tables_copied;
  logic [2:0]        tables_counted;
  logic              sort_prefetch;
  logic              read_parity;

  logic              build_write;
  logic [7:0]        build_address;
  logic [63:0]       build_data;

  // length collector
  assign length_ready = !collected;
  assign accept = length_valid && !collected;

  // decoded write: Verilator drops a variable part-select write as Yosys rewrites it
  always_comb begin
    pack_next = pack;
    for (int i = 0; i < 12; i++) begin
      if (pack_fill == 4'(i)) begin
        pack_next[5 * i +: 5] = length;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
      start_rank <= '0;
      pack <= '0;
      pack_fill <= '0;
      pack_word <= '0;
      collected <= 1'b0;
      length_write <= 1'b0;
      count_word <= '0;
    end else begin
      length_write <= 1'b0;
      if (accept) begin
        count[length] <= count[length] + 9'd1;
        for (int i = 1; i <= 20; i++) begin
          if (i > 32'(length)) begin
            start_rank[i] <= start_rank[i] + 9'd1;
          end
        end
        if (pack_fill == 4'd11 || length_last) begin
          length_write <= 1'b1;
          length_write_address <= (length_table[0] ? 7'd22 : 7'd0) + {2'd0, pack_word};
          length_write_data <= pack_next;
          pack <= '0;
          pack_fill <= '0;
          pack_word <= pack_word + 5'd1;
        end else begin
          pack <= pack_next;
          pack_fill <= pack_fill + 4'd1;
        end
        if (length_last) begin
          collected <= 1'b1;
          collect_table <= length_table;
          eob_length <= length;
        end
      end
      if (count_write && !copy_in_flight) begin
        count_word <= count_word + 2'd1;
      end
      if (handoff) begin
        count <= '0;
        start_rank <= '0;
        pack_word <= '0;
        collected <= 1'b0;
        count_word <= '0;
      end
    end
  end

  // count words, end-of-block length last
  always_comb begin
    for (int i = 0; i < 20; i++) begin
      count_slots[i] = count[i + 1];
    end
    count_slots[20] = {4'd0, eob_length};
    count_write_data = '0;
    for (int j = 0; j < 7; j++) begin
      count_write_data[9 * j +: 9] = count_slots[7 * count_word + j];
    end
  end

  assign count_write = collected && (count_word != 2'd3);
  assign count_write_address = {collect_table, 5'd0} + {2'd0, collect_table, 3'd0} + {6'd0, count_word};
  assign handoff = collected && (count_word == 2'd3) && !length_write && !word_in_flight && (!sorting || sort_last);

  // scatter by length
  assign sort_go = !length_write;
  assign sort_length = word_current[5 * word_slot +: 5];
  // the last symbol waits for the copy of the table before, and the next table is handed over with it
  assign sort_step = sorting && sort_go && word_current_valid && !(sort_symbol == last_symbol && copying);
  assign sort_last = sort_step && (sort_symbol == last_symbol);
  assign word_empty = !handoff && (!word_current_valid || (sort_step && (word_slot == 4'd11)));
  assign word_take = word_next_valid && word_empty;
  assign word_direct = word_in_flight && !word_next_valid && word_empty;
  // the first length word of a table is read in the cycle it is handed over
  assign sort_prefetch = sorting && !word_next_valid && !word_in_flight && (word_read != 5'd22);
  assign sort_read = handoff || sort_prefetch;
  assign read_parity = handoff ? collect_table[0] : sort_table[0];
  assign scatter_done = scatter_valid && scatter_last && sort_go;

  bzd_lane_div7 u_scatter_div (
    .rank (scatter_rank),
    .word (scatter_word),
    .slot (scatter_slot)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sorting <= 1'b0;
      word_current_valid <= 1'b0;
      word_next_valid <= 1'b0;
      word_in_flight <= 1'b0;
      scatter_valid <= 1'b0;
    end else begin
      word_in_flight <= sort_read;
      if (handoff) begin
        sorting <= 1'b1;
        sort_table <= collect_table;
        rank <= start_rank;
        sort_symbol <= '0;
        last_symbol <= alpha_size - 9'd1;
        word_slot <= '0;
        word_current_valid <= 1'b0;
      end else if (sort_last) begin
        sorting <= 1'b0;
      end
      if (handoff) begin
        word_read <= 5'd1;
      end else if (sort_read) begin
        word_read <= word_read + 5'd1;
      end
      if (word_in_flight && !word_direct) begin
        word_next <= fcnt_rdata[59:0];
        word_next_valid <= 1'b1;
      end else if (word_take || handoff) begin
        word_next_valid <= 1'b0;
      end
      if (sort_step && !handoff) begin
        rank[sort_length] <= rank[sort_length] + 9'd1;
        sort_symbol <= sort_symbol + 9'd1;
        word_slot <= (word_slot == 4'd11) ? 4'd0 : word_slot + 4'd1;
        if (word_slot == 4'd11) begin
          word_current_valid <= 1'b0;
        end
      end
      if (word_take) begin
        word_current <= word_next;
        word_current_valid <= 1'b1;
      end else if (word_direct) begin
        word_current <= fcnt_rdata[59:0];
        word_current_valid <= 1'b1;
      end
      if (sort_go) begin
        scatter_valid <= sort_step;
        scatter_last <= sort_last;
        scatter_rank <= rank[sort_length];
        scatter_symbol <= sort_symbol;
        scatter_table <= sort_table;
      end
    end
  end

  // copy to the code tables
  assign copy_read = copying && !sort_read && (copy_issue != 6'd37);
  assign copy_base = {copy_table, 5'd0} + {2'd0, copy_table, 3'd0} + 8'd3;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      copying <= 1'b0;
      copy_in_flight <= 1'b0;
      tables_copied <= '0;
      tables_counted <= '0;
    end else begin
      if (handoff) begin
        tables_counted <= tables_counted + 3'd1;
      end
      copy_in_flight <= copy_read;
      if (copy_read) begin
        copy_issue <= copy_issue + 6'd1;
        copy_word <= copy_issue;
      end
      if (scatter_done) begin
        copying <= 1'b1;
        copy_table <= scatter_table;
        copy_issue <= '0;
      end else if (copying && (copy_issue == 6'd37) && !copy_in_flight) begin
        copying <= 1'b0;
        tables_copied <= tables_copied + 3'd1;
      end
    end
  end

  assign counts_ready = (tables_counted == groups) && (groups != 3'd0);
  assign tables_done = (tables_copied == groups) && (groups != 3'd0);

  // count memory port
  always_comb begin
    fcnt_ren = sort_read || copy_read;
    if (sort_read) begin
      fcnt_raddr = (read_parity ? 7'd22 : 7'd0) + (handoff ? 7'd0 : {2'd0, word_read});
    end else begin
      fcnt_raddr = SCRATCH + (copy_table[0] ? 7'd37 : 7'd0) + {1'b0, copy_issue};
    end
    fcnt_wen = length_write || (scatter_valid && sort_go);
    if (length_write) begin
      fcnt_waddr = length_write_address;
      fcnt_wdata = {4'd0, length_write_data};
      fcnt_wmask = {4'd0, 60'hfffffffffffffff};
    end else begin
      fcnt_waddr = SCRATCH + (scatter_table[0] ? 7'd37 : 7'd0) + {1'b0, scatter_word};
      fcnt_wdata = {55'd0, scatter_symbol} << (9 * scatter_slot);
      fcnt_wmask = {55'd0, 9'h1ff} << (9 * scatter_slot);
    end
  end

  // code table memory, where the copy goes ahead of the count words
  always_comb begin
    build_write = copy_in_flight || count_write;
    if (copy_in_flight) begin
      build_address = copy_base + {2'd0, copy_word};
      build_data = fcnt_rdata;
    end else begin
      build_address = count_write_address;
      build_data = count_write_data;
    end
  end

  // symbol reads wait for the copy
  assign table_read_ready = !build_write;

  bzd_ram_256x64 u_tables (
    .clk   (clk),
    .ce    (build_write || table_read_enable),
    .we    (build_write),
    .addr  (build_write ? build_address : table_read_address),
    .wdata (build_data),
    .rdata (table_read_data)
  );

endmodule
