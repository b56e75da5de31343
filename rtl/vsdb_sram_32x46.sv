module vsdb_sram_32x46 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        bist_active,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic [45:0] wmask,
  input  logic        bist_ren,
  input  logic [4:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [4:0]  bist_waddr,
  input  logic [45:0] bist_wdata
);

  logic        read_enable;
  logic [4:0]  read_address;
  logic        write_enable;
  logic [4:0]  write_address;
  logic [45:0] write_data;
  logic [45:0] write_mask;
  logic        read_clock;
  logic        write_clock;

  // bist input mux
  assign read_enable = (bist_active ? bist_ren : ren) & ~scan_en;
  assign read_address = bist_active ? bist_raddr : raddr;
  assign write_enable = (bist_active ? bist_wen : wen) & ~scan_en;
  assign write_address = bist_active ? bist_waddr : waddr;
  assign write_data = bist_active ? bist_wdata : wdata;
  assign write_mask = bist_active ? {46{1'b1}} : wmask;

  // port clocks
  vsdb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .gclk        (read_clock)
  );

  vsdb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (1'b0),
    .gclk        (write_clock)
  );

  fakeregfile_32x46 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (rdata),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
