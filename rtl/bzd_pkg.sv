package bzd_pkg;

  // lane count, set from the first synthesis of both levels
  localparam int LANES = 6;

  localparam int SEQ_W = 16;
  localparam int ERR_W = 4;
  localparam int WINDOW = 16;

  // block limits of the archive format
  localparam int BLOCK_BYTES_MAX = 2048;
  localparam int LOAD_WORDS_MAX = 512;
  localparam int LOAD_BITS_MAX = 32768;
  localparam int MARKS = 4;

  // egress beat kinds, m_axis_tuser[17:16]
  localparam logic [1:0] BEAT_DATA = 2'd0;
  localparam logic [1:0] BEAT_BLOCK = 2'd1;
  localparam logic [1:0] BEAT_STREAM = 2'd2;

  // block format error codes
  localparam logic [3:0] ERR_NONE = 4'd0;
  localparam logic [3:0] ERR_RANDOMISED = 4'd1;
  localparam logic [3:0] ERR_GROUPS = 4'd2;
  localparam logic [3:0] ERR_SELECTORS = 4'd3;
  localparam logic [3:0] ERR_SELECTOR_VALUE = 4'd4;
  localparam logic [3:0] ERR_CODE_LENGTH = 4'd5;
  localparam logic [3:0] ERR_CODE_SHAPE = 4'd6;
  localparam logic [3:0] ERR_OUTPUT_SIZE = 4'd7;
  localparam logic [3:0] ERR_ORIGIN = 4'd8;
  localparam logic [3:0] ERR_OVERSIZE = 4'd9;
  localparam logic [3:0] ERR_OVERRUN = 4'd10;
  localparam logic [3:0] ERR_BOUNDARY = 4'd11;
  localparam logic [3:0] ERR_SYMBOL_MAP = 4'd12;

  // stream error codes, stream beat tdata[83:80]
  localparam logic [3:0] SERR_NONE = 4'd0;
  localparam logic [3:0] SERR_HEADER = 4'd1;
  localparam logic [3:0] SERR_NO_END = 4'd2;
  localparam logic [3:0] SERR_BLOCK = 4'd3;
  localparam logic [3:0] SERR_CRC = 4'd4;

endpackage
