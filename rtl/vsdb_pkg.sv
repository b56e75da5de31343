package vsdb_pkg;

  // addresses and lines
  localparam int ADDR_W = 56;
  localparam int LINE_ADDR_W = 50;
  localparam int PAGE_W = 44;
  localparam int LINE_INDEX_W = 6;
  localparam int LINE_BYTES = 64;
  localparam int LINE_BITS = 512;
  localparam int BYTE_COUNT_W = 7;

  // vector register file
  localparam int VREG_ID_W = 7;
  localparam int GROUP_REGS = 8;
  localparam int VRF_LANES = 8;
  localparam int VRF_LANE_W = 72;
  localparam int VRF_W = 576;
  localparam int VL_W = 10;

  // storage
  localparam int QUEUE_DEPTH = 32;
  localparam int QUEUE_IDX_W = 5;
  localparam int QUEUE_MACROS = 3;
  localparam int QUEUE_MACRO_W = 46;
  localparam int QUEUE_W = QUEUE_MACROS * QUEUE_MACRO_W;
  localparam int SLOTS = 64;
  localparam int SLOT_W = 6;

  // stores in flight between the first beat and the release
  localparam int RELEASE_DEPTH = 8;
  localparam int RELEASE_IDX_W = 3;

  // return bus
  localparam int LRB_W = 600;

  // test
  localparam int SCAN_CHAINS = 16;
  localparam int MACROS = 13;

  // commit payload as held in the queue
  typedef struct packed {
    logic                           next_page;
    logic                           fence;
    logic [VREG_ID_W-1:0]           vmask;
    logic [GROUP_REGS*VREG_ID_W-1:0] vreg;
    logic [1:0]                     lmul;
    logic                           masked;
    logic [VL_W-1:0]                vl;
    logic [1:0]                     eew;
    logic [ADDR_W-1:0]              addr;
  } commit_t;

  localparam int COMMIT_W = $bits(commit_t);

  // one sequencer beat on its way from VQ to CB
  typedef struct packed {
    logic                    read;
    logic                    mask;
    logic                    data;
    logic                    flush;
    logic                    fence;
    logic                    last;
    logic [2:0]              index;
    logic                    masked;
    logic [1:0]              eew;
    logic [5:0]              offset;
    logic [BYTE_COUNT_W-1:0] bytes;
    logic [LINE_ADDR_W-1:0]  line;
    logic [VREG_ID_W-1:0]    id;
  } beat_t;

  // check bits of hsiao (72,64) data column j, taken from the 56 three-bit sets and then
  // the first eight five-bit sets, each in lexicographic order
  function automatic logic [7:0] hsiao_column(input int column);
    int count;
    logic [7:0] result;
    count = 0;
    result = 8'h00;
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        for (int c = b + 1; c < 8; c++) begin
          if (count == column) begin
            result = 8'h00;
            result[a] = 1'b1;
            result[b] = 1'b1;
            result[c] = 1'b1;
          end
          count++;
        end
      end
    end
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        for (int c = b + 1; c < 8; c++) begin
          for (int d = c + 1; d < 8; d++) begin
            for (int e = d + 1; e < 8; e++) begin
              if (count == column) begin
                result = 8'h00;
                result[a] = 1'b1;
                result[b] = 1'b1;
                result[c] = 1'b1;
                result[d] = 1'b1;
                result[e] = 1'b1;
              end
              count++;
            end
          end
        end
      end
    end
    return result;
  endfunction

  // all 64 columns, column j in bits [8j+7:8j]
  function automatic logic [511:0] hsiao_columns();
    logic [511:0] result;
    for (int j = 0; j < 64; j++) begin
      result[8*j +: 8] = hsiao_column(j);
    end
    return result;
  endfunction

  // data bits that feed check bit c, in bits [64c+63:64c]
  function automatic logic [511:0] hsiao_rows();
    logic [511:0] result;
    logic [7:0] column;
    for (int j = 0; j < 64; j++) begin
      column = hsiao_column(j);
      for (int c = 0; c < 8; c++) begin
        result[64*c + j] = column[c];
      end
    end
    return result;
  endfunction

  localparam logic [511:0] HSIAO_COLUMNS = hsiao_columns();
  localparam logic [511:0] HSIAO_ROWS = hsiao_rows();

endpackage
