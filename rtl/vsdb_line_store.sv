module vsdb_line_store
  import vsdb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,

  input  logic                  lw_write,
  input  logic                  lw_alloc,
  input  logic [SLOT_W-1:0]     lw_slot,
  input  logic [LINE_BITS-1:0]  cb_data,
  input  logic [LINE_BYTES-1:0] cb_be,
  input  logic [LINE_BYTES-1:0] cb_par,

  input  logic                  dr_read,
  input  logic [SLOT_W-1:0]     dr_slot,
  output logic [LINE_BITS-1:0]  rd_data,
  output logic [LINE_BYTES-1:0] rd_be,
  output logic [LINE_BYTES-1:0] rd_par,

  input  logic                  bist_active,
  input  logic                  bist_ren,
  input  logic [SLOT_W-1:0]     bist_raddr,
  input  logic                  bist_wen,
  input  logic [SLOT_W-1:0]     bist_waddr,
  input  logic                  bist_wdata
);

  localparam int LANES = LINE_BITS / 64;

  logic                  write_q;
  logic                  alloc_q;
  logic [SLOT_W-1:0]     slot_q;
  logic [LINE_BITS-1:0]  data_q;
  logic [LINE_BYTES-1:0] be_q;
  logic [LINE_BYTES-1:0] par_q;

  logic [LINE_BITS-1:0]  data_mask;
  logic [LANES-1:0]      lane_write;
  logic [63:0]           be_wdata;
  logic [63:0]           be_wmask;
  logic [63:0]           bist_word;

  // line write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= lw_write;
    end
  end

  always_ff @(posedge clk) begin
    if (lw_write) begin
      alloc_q <= lw_alloc;
      slot_q <= lw_slot;
      data_q <= cb_data;
      be_q <= cb_be;
      par_q <= cb_par;
    end
  end

  // write enables and masks
  always_comb begin
    for (int i = 0; i < LINE_BITS; i++) begin
      data_mask[i] = be_q[i / 8];
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_write[k] = write_q & (|be_q[8*k +: 8]);
    end
  end

  // an allocating write sets the whole enable word, a merge only adds ones
  assign be_wdata = alloc_q ? be_q : '1;
  assign be_wmask = alloc_q ? '1 : be_q;

  assign bist_word = {64{bist_wdata}};

  // data lanes
  vsdb_sram_64x64 u_data0 (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .ren         (dr_read),
    .raddr       (dr_slot),
    .rdata       (rd_data[0*64 +: 64]),
    .wen         (lane_write[0]),
    .waddr       (slot_q),
    .wdata       (data_q[0*64 +: 64]),
    .wmask       (data_mask[0*64 +: 64]),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_word)
  );

  vsdb_sram_64x64 u_data1 (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .ren         (dr_read),
    .raddr       (dr_slot),
    .rdata       (rd_data[1*64 +: 64]),
    .wen         (lane_write[1]),
    .waddr       (slot_q),
    .wdata       (data_q[1*64 +: 64]),
    .wmask       (data_mask[1*64 +: 64]),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_word)
  );

  vsdb_sram_64x64 u_data2 (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .ren         (dr_read),
    .raddr       (dr_slot),
    .rdata       (rd_data[2*64 +: 64]),
    .wen         (lane_write[2]),
    .waddr       (slot_q),
    .wdata       (data_q[2*64 +: 64]),
    .wmask       (data_mask[2*64 +: 64]),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_word)
  );

  vsdb_sram_64x64 u_data3 (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .ren         (dr_read),
    .raddr       (dr_slot),
    .rdata       (rd_data[3*64 +: 64]),
    .wen         (lane_write[3]),
    .waddr       (slot_q),
    .wdata       (data_q[3*64 +: 64]),
    .wmask       (data_mask[3*64 +: 64]),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_word)
  );

  vsdb_sram_64x64 u_data4 (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .ren         (dr_read),
    .raddr       (dr_slot),
    .rdata       (rd_data[4*64 +: 64]),
    .wen         (lane_write[4]),
    .waddr       (slot_q),
    .wdata       (data_q[4*64 +: 64]),
    .wmask       (data_mask[4*64 +: 64]),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_word)
  );

  vsdb_sram_64x64 u_data5 (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .ren         (dr_read),
    .raddr       (dr_slot),
    .rdata       (rd_data[5*64 +: 64]),
    .wen         (lane_write[5]),
    .waddr       (slot_q),
    .wdata       (data_q[5*64 +: 64]),
    .wmask       (data_mask[5*64 +: 64]),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_word)
  );

  vsdb_sram_64x64 u_data6 (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .ren         (dr_read),
    .raddr       (dr_slot),
    .rdata       (rd_data[6*64 +: 64]),
    .wen         (lane_write[6]),
    .waddr       (slot_q),
    .wdata       (data_q[6*64 +: 64]),
    .wmask       (data_mask[6*64 +: 64]),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_word)
  );

  vsdb_sram_64x64 u_data7 (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .ren         (dr_read),
    .raddr       (dr_slot),
    .rdata       (rd_data[7*64 +: 64]),
    .wen         (lane_write[7]),
    .waddr       (slot_q),
    .wdata       (data_q[7*64 +: 64]),
    .wmask       (data_mask[7*64 +: 64]),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_word)
  );

  // byte enables
  vsdb_sram_64x64 u_be (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .ren         (dr_read),
    .raddr       (dr_slot),
    .rdata       (rd_be),
    .wen         (write_q),
    .waddr       (slot_q),
    .wdata       (be_wdata),
    .wmask       (be_wmask),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_word)
  );

  // byte parity
  vsdb_sram_64x64 u_par (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .ren         (dr_read),
    .raddr       (dr_slot),
    .rdata       (rd_par),
    .wen         (write_q),
    .waddr       (slot_q),
    .wdata       (par_q),
    .wmask       (be_q),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_word)
  );

endmodule
