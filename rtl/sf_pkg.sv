// Snoop filter package

package sf_pkg;

  // Sizes
  localparam int WAYS = 8;
  localparam int CORES = 8;
  localparam int SETS = 256;
  localparam int SET_W = 8;
  localparam int TAG_W = 30;
  localparam int LINE_W = 40;
  localparam int TXN_W = 8;
  localparam int CORE_W = 3;
  localparam int WAY_W = 3;
  localparam int ENTRY_W = 44;
  localparam int CODE_W = 51;
  localparam int WORD_W = 64;
  localparam int PLRU_W = WAYS - 1;

  // Buffering and credits
  localparam int REQ_CREDITS = 6;
  localparam int RSP_CREDITS = 2;
  localparam int PROBE_FIFO_DEPTH = 8;
  localparam int RESULT_FIFO_DEPTH = 12;
  localparam int BIQ_DEPTH = 64;

  // Scan chains
  localparam int TOP_SCAN_CHAINS = 9;
  localparam int SLICE_SCAN_CHAINS = 4;

  // Request link opcodes
  typedef enum logic [2:0] {
    OP_RDS   = 3'd0,
    OP_RDU   = 3'd1,
    OP_EVC   = 3'd2,
    OP_EVD   = 3'd3,
    OP_WB    = 3'd4,
    OP_PMISS = 3'd5,
    OP_PWB   = 3'd6,
    OP_NONE  = 3'd7
  } opcode_t;

  // Directory states
  typedef enum logic [2:0] {
    ST_I  = 3'd0,
    ST_UD = 3'd1,
    ST_UC = 3'd2,
    ST_SD = 3'd3,
    ST_SC = 3'd4
  } state_t;

  // Probe types
  localparam logic [1:0] PROBE_ORDER = 2'd0;
  localparam logic [1:0] PROBE_FWD_S = 2'd1;
  localparam logic [1:0] PROBE_FWD_U = 2'd2;
  localparam logic [1:0] PROBE_BINV = 2'd3;

  // Home-agent result types
  localparam logic [2:0] RESULT_READ = 3'd1;
  localparam logic [2:0] RESULT_WRITEBACK = 3'd2;
  localparam logic [2:0] RESULT_BINV = 3'd3;
  localparam logic [2:0] RESULT_ERROR = 3'd4;

  // Register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_WAY_MASK = 12'h004;
  localparam logic [11:0] REG_ERR_CORRECTED = 12'h008;
  localparam logic [11:0] REG_ERR_UNCORRECTED = 12'h00C;
  localparam logic [11:0] REG_ERR_INJECT = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;

  // Slice number of a line address
  function automatic logic [1:0] slice_of(input logic [LINE_W-1:0] line);
    logic [1:0] fold;
    fold = 2'b00;
    for (int k = 0; k < LINE_W / 2; k++) begin
      fold = fold ^ line[2*k +: 2];
    end
    return fold;
  endfunction

  // Line address from slice, tag and set
  function automatic logic [LINE_W-1:0] line_of(input logic [1:0] slice, input logic [TAG_W-1:0] tag,
                                               input logic [SET_W-1:0] set);
    logic [LINE_W-1:0] line;
    logic [1:0] fold;
    line = {tag, set, 2'b00};
    fold = slice;
    for (int k = 1; k < LINE_W / 2; k++) begin
      fold = fold ^ line[2*k +: 2];
    end
    line[1:0] = fold;
    return line;
  endfunction

endpackage
