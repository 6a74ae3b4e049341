module bzd_lane_ptrmem (
  input  logic             clk,
  input  logic             nv_we,
  input  logic [10:0]      nv_index,
  input  logic [18:0]      nv_data,
  input  logic [7:0]       read_enable,
  input  logic [7:0]       read_address,
  output logic [7:0][18:0] read_data
);

  // write port of the middle, read port of the chase
  logic [2:0] write_bank;
  logic [7:0] write_address;
  logic [31:0] write_word;

  assign write_bank = nv_index[2:0];
  assign write_address = nv_index[10:3];
  assign write_word = {13'd0, nv_data};

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        enable;
    logic        write;
    logic [7:0]  address;

    // bits 31:19 are written as zero and never read
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0] word;
    // verilator lint_on UNUSEDSIGNAL

    assign write = nv_we && (write_bank == bank);
    assign enable = nv_we ? write : read_enable[bank];
    assign address = nv_we ? write_address : read_address;

    bzd_ram_256x32 u_ram (
      .clk   (clk),
      .ce    (enable),
      .we    (write),
      .addr  (address),
      .wdata (write_word),
      .rdata (word)
    );

    assign read_data[bank] = word[18:0];
  end

endmodule
