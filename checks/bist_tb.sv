`timescale 1ns/1ps
module bist_tb;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int MAX_POLLS = 20;

  logic         core_clk;
  logic         core_rst_n;
  logic         cmt_valid;
  wire          cmt_ready;
  logic [55:0]  cmt_addr;
  logic [1:0]   cmt_eew;
  logic [9:0]   cmt_vl;
  logic         cmt_masked;
  logic [1:0]   cmt_lmul;
  logic [55:0]  cmt_vreg;
  logic [6:0]   cmt_vmask;
  logic         cmt_fence;
  logic         cmt_next_page;
  wire          cmt_empty;
  wire          vrf_req_valid;
  wire  [6:0]   vrf_req_id;
  logic [575:0] vrf_rsp_data;
  wire          fl_valid;
  wire  [55:0]  fl_vreg;
  wire  [7:0]   fl_vreg_valid;
  wire  [6:0]   fl_vmask;
  wire          fl_vmask_valid;
  wire          drn_valid;
  logic         drn_ready;
  wire  [49:0]  drn_addr;
  wire  [511:0] drn_data;
  wire  [63:0]  drn_be;
  wire  [63:0]  drn_par;
  logic         lrb_in_valid;
  logic [599:0] lrb_in_data;
  wire          lrb_out_valid;
  wire  [599:0] lrb_out_data;
  logic         axi_aclken;
  logic         axi_rst_n;
  logic         axi_awvalid;
  wire          axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  wire          axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  wire          axi_bvalid;
  logic         axi_bready;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid;
  wire          axi_arready;
  logic [11:0]  axi_araddr;
  wire          axi_rvalid;
  logic         axi_rready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_irq;
  logic         jtag_tck;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_trst_n;
  wire          jtag_tdo;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  int unsigned cycle;
  int unsigned update_cycle;
  int unsigned start_cycle;
  int unsigned first_access;
  int unsigned last_access;
  int unsigned reads [13];
  int unsigned writes [13];
  logic [1:0] enables [13];
  logic armed;
  logic [31:0] value;
  int polls;

  vsdb dut (.*);

  // clocks, jtag_tck apart from core_clk
  initial begin
    core_clk = 0;
    cycle = 0;
    forever begin
      #0.5;
      core_clk = 1;
      cycle = cycle + 1;
      #0.5;
      core_clk = 0;
    end
  end

  initial begin
    jtag_tck = 0;
    #3.37;
    forever #10 jtag_tck = ~jtag_tck;
  end

  // the AXI clock gate passes every other core_clk pulse
  always @(negedge core_clk) axi_aclken <= ~axi_aclken;

  // reads and writes of every macro from the start request on, in the order of the fail flags
  always @(negedge core_clk) begin
    if (armed) begin
      enables[0] = {dut.\u_commit_queue.g_macro[0].u_sram.u_macro .wen_in,
                    dut.\u_commit_queue.g_macro[0].u_sram.u_macro .ren_in};
      enables[1] = {dut.\u_commit_queue.g_macro[1].u_sram.u_macro .wen_in,
                    dut.\u_commit_queue.g_macro[1].u_sram.u_macro .ren_in};
      enables[2] = {dut.\u_commit_queue.g_macro[2].u_sram.u_macro .wen_in,
                    dut.\u_commit_queue.g_macro[2].u_sram.u_macro .ren_in};
      enables[3] = {dut.\u_line_store.u_data0.u_macro .wen_in,
                    dut.\u_line_store.u_data0.u_macro .ren_in};
      enables[4] = {dut.\u_line_store.u_data1.u_macro .wen_in,
                    dut.\u_line_store.u_data1.u_macro .ren_in};
      enables[5] = {dut.\u_line_store.u_data2.u_macro .wen_in,
                    dut.\u_line_store.u_data2.u_macro .ren_in};
      enables[6] = {dut.\u_line_store.u_data3.u_macro .wen_in,
                    dut.\u_line_store.u_data3.u_macro .ren_in};
      enables[7] = {dut.\u_line_store.u_data4.u_macro .wen_in,
                    dut.\u_line_store.u_data4.u_macro .ren_in};
      enables[8] = {dut.\u_line_store.u_data5.u_macro .wen_in,
                    dut.\u_line_store.u_data5.u_macro .ren_in};
      enables[9] = {dut.\u_line_store.u_data6.u_macro .wen_in,
                    dut.\u_line_store.u_data6.u_macro .ren_in};
      enables[10] = {dut.\u_line_store.u_data7.u_macro .wen_in,
                     dut.\u_line_store.u_data7.u_macro .ren_in};
      enables[11] = {dut.\u_line_store.u_be.u_macro .wen_in,
                     dut.\u_line_store.u_be.u_macro .ren_in};
      enables[12] = {dut.\u_line_store.u_par.u_macro .wen_in,
                     dut.\u_line_store.u_par.u_macro .ren_in};
      for (int m = 0; m < 13; m++) begin
        reads[m] += int'(enables[m][0] === 1'b1);
        writes[m] += int'(enables[m][1] === 1'b1);
        if (enables[m][0] === 1'b1 || enables[m][1] === 1'b1) begin
          first_access = first_access == 0 ? cycle : first_access;
          last_access = cycle;
        end
      end
    end
  end

  // stuck-at-0 on one read data bit of line data lane 3 (macro 6)
  initial begin
    if ($test$plusargs("fault")) begin
      force dut.\u_line_store.u_data3.u_macro .rdata_out[17] = 1'b0;
      $display("fault: u_line_store.u_data3.u_macro rdata_out[17] stuck at 0");
    end
  end

  initial begin
    #200000;
    $display("ERROR watchdog: no result after 200 us");
    $finish;
  end

  // jtag host, tms and tdi change on the falling edge of jtag_tck
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_idle(input int steps);
    logic tdo;
    repeat (steps) tap_step(0, 0, tdo);
  endtask

  task automatic tap_ir(input logic [3:0] instruction);
    logic tdo;
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], tdo);
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  task automatic tap_dr(input int length, input logic [31:0] data, output logic [31:0] captured);
    logic tdo;
    captured = 0;
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1, 0, tdo);
    update_cycle = cycle;
    tap_step(0, 0, tdo);
  endtask

  initial begin
    {cmt_valid, cmt_addr, cmt_eew, cmt_vl, cmt_masked, cmt_lmul, cmt_vreg, cmt_vmask, cmt_fence, cmt_next_page} = '0;
    {vrf_rsp_data, lrb_in_valid, lrb_in_data} = '0;
    {axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_arvalid, axi_araddr} = '0;
    {test_mode, scan_en, scan_in, jtag_tdi} = '0;
    axi_bready = 1;
    axi_rready = 1;
    drn_ready = 1;
    axi_aclken = 0;
    jtag_tms = 1;
    jtag_trst_n = 0;
    core_rst_n = 0;
    axi_rst_n = 0;
    first_access = 0;
    last_access = 0;
    armed = 0;
    for (int m = 0; m < 13; m++) begin
      reads[m] = 0;
      writes[m] = 0;
    end

    // resets, then bist mode with the block empty
    repeat (16) @(negedge core_clk);
    core_rst_n = 1;
    axi_rst_n = 1;
    @(negedge jtag_tck);
    jtag_trst_n = 1;
    @(negedge core_clk);
    test_mode = 1;
    repeat (20) @(negedge core_clk);
    tap_idle(3);

    tap_ir(IR_MBIST_STATUS);
    tap_dr(16, 0, value);
    $display("status before start %04h", value[15:0]);

    // start, then poll until done and read once more
    armed = 1;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 1, value);
    start_cycle = update_cycle;
    tap_ir(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap_dr(16, 0, value);
      polls++;
      $display("status poll %0d %04h", polls, value[15:0]);
    end while (value[1] !== 1'b1 && polls < MAX_POLLS);
    tap_dr(16, 0, value);
    $display("status final %04h", value[15:0]);
    for (int m = 0; m < 13; m++) begin
      $display("macro %0d: %0d reads, %0d writes", m, reads[m], writes[m]);
    end
    $display("macros accessed from cycle %0d to %0d, start at Update-DR in cycle %0d", first_access, last_access,
             start_cycle);
    $finish;
  end

endmodule
