`timescale 1ns/1ps

module four_state_tb;

  localparam int CHECK_CYCLES = 400;
  localparam int COMMIT_CYCLE = 20;
  localparam int STATUS_POLLS = 8;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  logic         core_clk = 1'b0;
  logic         jtag_tck = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         jtag_trst_n = 1'b0;
  logic         axi_aclken = 1'b0;

  logic         cmt_valid = 1'b0;
  logic         cmt_ready;
  logic [55:0]  cmt_addr = '0;
  logic [1:0]   cmt_eew = '0;
  logic [9:0]   cmt_vl = '0;
  logic         cmt_masked = 1'b0;
  logic [1:0]   cmt_lmul = '0;
  logic [55:0]  cmt_vreg = '0;
  logic [6:0]   cmt_vmask = '0;
  logic         cmt_fence = 1'b0;
  logic         cmt_next_page = 1'b0;
  logic         cmt_empty;

  logic         vrf_req_valid;
  logic [6:0]   vrf_req_id;
  logic [575:0] vrf_rsp_data = '0;

  logic         fl_valid;
  logic [55:0]  fl_vreg;
  logic [7:0]   fl_vreg_valid;
  logic [6:0]   fl_vmask;
  logic         fl_vmask_valid;

  logic         drn_valid;
  logic         drn_ready = 1'b0;
  logic [49:0]  drn_addr;
  logic [511:0] drn_data;
  logic [63:0]  drn_be;
  logic [63:0]  drn_par;

  logic         lrb_in_valid = 1'b0;
  logic [599:0] lrb_in_data = '0;
  logic         lrb_out_valid;
  logic [599:0] lrb_out_data;

  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_irq;

  logic         jtag_tms = 1'b0;
  logic         jtag_tdi = 1'b0;
  logic         jtag_tdo;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  vsdb dut (.*);

  always #0.5 core_clk = ~core_clk;
  always #10 jtag_tck = ~jtag_tck;

  // high in the core cycle before each axi_clk edge
  always @(posedge core_clk)
    axi_aclken <= ~axi_aclken;

  int unknown_count = 0;
  int drain_count = 0;
  int release_count = 0;
  int read_count = 0;
  int checked_count = 0;
  int status_count = 0;
  logic [15:0] status = 'x;
  logic checking = 1'b0;

  task automatic expect_known(input string name, input logic value);
    if ((^value) === 1'bx) begin
      if (unknown_count < 20)
        $display("UNKNOWN %s = %b at %0t ps", name, value, $time);
      unknown_count++;
    end
  endtask

  task automatic expect_known_bus(input string name, input logic [599:0] value);
    if ((^value) === 1'bx) begin
      if (unknown_count < 20)
        $display("UNKNOWN %s at %0t ps", name, $time);
      unknown_count++;
    end
  endtask

  // control outputs, sampled mid-cycle
  always @(negedge core_clk) begin
    if (checking) begin
      checked_count++;
      expect_known("cmt_ready", cmt_ready);
      expect_known("cmt_empty", cmt_empty);
      expect_known("vrf_req_valid", vrf_req_valid);
      expect_known("fl_valid", fl_valid);
      expect_known("drn_valid", drn_valid);
      expect_known("lrb_out_valid", lrb_out_valid);
      expect_known("axi_awready", axi_awready);
      expect_known("axi_wready", axi_wready);
      expect_known("axi_bvalid", axi_bvalid);
      expect_known("axi_arready", axi_arready);
      expect_known("axi_rvalid", axi_rvalid);
      expect_known("axi_irq", axi_irq);
      expect_known("jtag_tdo", jtag_tdo);
      expect_known_bus("scan_out", 600'(scan_out));
      // bist start path
      expect_known("tap_start_level", dut.tap_start_level);
      expect_known("core_start_level", dut.core_start_level);
      expect_known("u_mbist.start_request", dut.u_mbist.start_request);
      expect_known("bist_active", dut.bist_active);
      if (vrf_req_valid === 1'b1)
        expect_known_bus("vrf_req_id", 600'(vrf_req_id));
      if (fl_valid === 1'b1) begin
        expect_known_bus("fl_vreg", 600'(fl_vreg));
        expect_known_bus("fl_vreg_valid", 600'(fl_vreg_valid));
        expect_known("fl_vmask_valid", fl_vmask_valid);
        if (fl_vmask_valid === 1'b1)
          expect_known_bus("fl_vmask", 600'(fl_vmask));
        release_count++;
      end
      if (drn_valid === 1'b1) begin
        expect_known_bus("drn_addr", 600'(drn_addr));
        expect_known_bus("drn_be", 600'(drn_be));
        expect_known_bus("drn_par", 600'(drn_par));
        expect_known_bus("drn_data", 600'(drn_data[511:0]));
        drain_count++;
      end
    end
  end

  // axi_clk outputs, sampled at axi_clk edges once out of reset
  always @(posedge dut.axi_clk) begin
    if (checking) begin
      if (axi_bvalid === 1'b1)
        expect_known_bus("axi_bresp", 600'(axi_bresp));
      if (axi_rvalid === 1'b1) begin
        expect_known_bus("axi_rresp", 600'(axi_rresp));
        expect_known_bus("axi_rdata", 600'(axi_rdata));
        read_count++;
      end
    end
  end

  // jtag host, changing tms and tdi on the falling edge of jtag_tck
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_ir(input logic [3:0] instruction);
    logic tdo;
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, instruction[i], tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  task automatic tap_dr(input int length, input logic [15:0] data, output logic [15:0] captured);
    logic tdo;
    captured = '0;
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  initial begin
    // resets from an all-X start, jtag_tck running
    // drn_ready stays low through the resets, so that no drain flop loads a known value without them
    repeat (120) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    drn_ready = 1'b1;

    // the TAP leaves reset two or three tck edges later
    repeat (2) @(negedge core_clk);
    checking = 1'b1;

    // one aligned unmasked LMUL-1 store of 64 bytes
    repeat (COMMIT_CYCLE) @(negedge core_clk);
    cmt_valid = 1'b1;
    cmt_addr = 56'h0000_0000_1240;
    cmt_vl = 10'd64;
    cmt_vreg = {8{7'd5}};
    do
      @(posedge core_clk);
    while (cmt_ready !== 1'b1);
    @(negedge core_clk);
    cmt_valid = 1'b0;

    // one AXI read of STATUS
    repeat (40) @(negedge core_clk);
    @(posedge dut.axi_clk);
    #0.1;
    axi_arvalid = 1'b1;
    axi_araddr = 12'h008;
    do
      @(posedge dut.axi_clk);
    while (axi_arready !== 1'b1);
    #0.1;
    axi_arvalid = 1'b0;

    repeat (CHECK_CYCLES - COMMIT_CYCLE - 60) @(negedge core_clk);

    // bist through the tap, with the block empty
    test_mode = 1'b1;
    tap_ir(MBIST_CTRL);
    tap_dr(1, 16'h1, status);
    tap_ir(MBIST_STATUS);
    do begin
      tap_dr(16, '0, status);
      status_count++;
    end while (status[1] !== 1'b1 && status_count < STATUS_POLLS);
    tap_dr(16, '0, status);
    status_count++;
    repeat (20) @(negedge core_clk);
    checking = 1'b0;

    $display("four-state: %0d checked cycles, %0d unknown samples, %0d drained lines, %0d releases, %0d AXI reads, cmt_empty %b",
             checked_count, unknown_count, drain_count, release_count, read_count, cmt_empty);
    $display("four-state: MBIST_STATUS %b after %0d captures (running %b, done %b, fail %b)",
             status, status_count, status[0], status[1], status[14:2]);
    if (unknown_count == 0 && drain_count == 1 && release_count == 1 && read_count == 1 && cmt_empty === 1'b1 &&
        status === 16'h0002)
      $display("FOUR-STATE RESULT PASS");
    else
      $display("FOUR-STATE RESULT FAIL");
    $finish;
  end

endmodule
