module vsdb_sram_32x46 (
  input  logic        clk,
  input  logic        test_mode,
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
  logic        observe_clock;
  logic [103:0] observed;
  logic [2:0]  observe_next;
  logic [50:0] paired;

  // read by the scan chains only, which are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [2:0] observe;
  /* verilator lint_on UNUSEDSIGNAL */

  // bist input mux
  assign read_enable = (bist_active ? bist_ren : ren) & ~scan_en;
  assign read_address = bist_active ? bist_raddr : raddr;
  assign write_enable = (bist_active ? bist_wen : wen) & ~scan_en;
  assign write_address = bist_active ? bist_waddr : waddr;
  assign write_data = bist_active ? bist_wdata : wdata;
  assign write_mask = bist_active ? {46{1'b1}} : wmask;

  // port clocks
  vsdb_macro_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .gclk        (read_clock)
  );

  vsdb_macro_clock_gate u_write_gate (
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

  // capture observation of the macro inputs
  // Bit i of the macro inputs goes to flop i mod 3. The count is odd, so a byte mask that
  // drives eight adjacent mask pins from one net cannot cancel in every flop.
  assign observed = {write_mask, write_data, write_address, write_enable, read_address, read_enable};

  // The first level is built from kit cells on the nets that reach the macro pins. Bits i and
  // i + 51 share a flop, so each pair feeds one tree.
  for (genvar i = 0; i < 51; i++) begin : g_pair
    vsdb_observe_xor u_pair (
      .a (observed[i]),
      .b (observed[i + 51]),
      .y (paired[i])
    );
  end

  always_comb begin
    observe_next = '0;
    for (int i = 0; i < 51; i++) begin
      observe_next[i % 3] ^= paired[i];
    end
    for (int i = 102; i < 104; i++) begin
      observe_next[i % 3] ^= observed[i];
    end
  end

  vsdb_clock_gate u_observe_gate (
    .clk         (clk),
    .enable      (test_mode),
    .test_enable (scan_en),
    .gclk        (observe_clock)
  );

  always_ff @(posedge observe_clock) begin
    observe <= observe_next;
  end

endmodule
