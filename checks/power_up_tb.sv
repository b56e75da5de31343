`timescale 1ns/1ps

module power_up_tb;

  localparam int RESET_EDGES = 4;

  logic         core_clk = 1'b0;
  logic         jtag_tck = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b1;
  logic         jtag_trst_n = 1'b1;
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
  logic         drn_ready = 1'b1;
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

  always @(posedge core_clk)
    axi_aclken <= ~axi_aclken;

  string name;

  task automatic sample(input int cycle);
    $display("cycle %0d core_rst_n %b core_reset_n %b pipe_enable %b drain_enable %b cmt_ready %b cmt_empty %b vrf_req_valid %b fl_valid %b drn_valid %b lrb_out_valid %b",
             cycle, core_rst_n, dut.core_reset_n, dut.pipe_enable, dut.drain_enable, cmt_ready, cmt_empty,
             vrf_req_valid, fl_valid, drn_valid, lrb_out_valid);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      $display("power-up: no case given");
      $finish;
    end

    // deposits over the all-zero start
    // window_empty resets to 1, and at 0 it would hold both block gates open
    dut.core_reset_n = 1'b1;
    dut.u_window.window_empty = 1'b1;
    case (name)
      "none": ;
      "cmt_ready": dut.u_commit_queue.cmt_ready = 1'b1;
      "cmt_empty": dut.u_sequencer.cmt_empty = 1'b1;
      "vrf_req_valid": dut.u_sequencer.vq_beat.read = 1'b1;
      "fl_valid": dut.u_sequencer.fl_valid = 1'b1;
      "drn_valid": dut.u_drain.out_valid = 1'b1;
      "lrb_out_valid": dut.u_return_bus.second_valid = 1'b1;
      default: begin
        $display("power-up: unknown case %s", name);
        $finish;
      end
    endcase

    // cycle 0 ends at the first edge, which samples core_rst_n low
    #0.25;
    sample(0);
    for (int cycle = 1; cycle <= RESET_EDGES; cycle++) begin
      @(posedge core_clk);
      #0.25;
      if (cycle == RESET_EDGES)
        core_rst_n = 1'b1;
      sample(cycle);
    end

    $display("power-up: case %s done", name);
    $finish;
  end

endmodule
