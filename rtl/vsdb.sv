module vsdb
  import vsdb_pkg::*;
#(
  parameter int WINDOW_LINES = 4
) (
  input  logic                            core_clk,
  input  logic                            core_rst_n,

  input  logic                            cmt_valid,
  output logic                            cmt_ready,
  input  logic [ADDR_W-1:0]               cmt_addr,
  input  logic [1:0]                      cmt_eew,
  input  logic [VL_W-1:0]                 cmt_vl,
  input  logic                            cmt_masked,
  input  logic [1:0]                      cmt_lmul,
  input  logic [GROUP_REGS*VREG_ID_W-1:0] cmt_vreg,
  input  logic [VREG_ID_W-1:0]            cmt_vmask,
  input  logic                            cmt_fence,
  input  logic                            cmt_next_page,
  output logic                            cmt_empty,

  output logic                            vrf_req_valid,
  output logic [VREG_ID_W-1:0]            vrf_req_id,
  input  logic [VRF_W-1:0]                vrf_rsp_data,

  output logic                            fl_valid,
  output logic [GROUP_REGS*VREG_ID_W-1:0] fl_vreg,
  output logic [GROUP_REGS-1:0]           fl_vreg_valid,
  output logic [VREG_ID_W-1:0]            fl_vmask,
  output logic                            fl_vmask_valid,

  output logic                            drn_valid,
  input  logic                            drn_ready,
  output logic [LINE_ADDR_W-1:0]          drn_addr,
  output logic [LINE_BITS-1:0]            drn_data,
  output logic [LINE_BYTES-1:0]           drn_be,
  output logic [LINE_BYTES-1:0]           drn_par,

  input  logic                            lrb_in_valid,
  input  logic [LRB_W-1:0]                lrb_in_data,
  output logic                            lrb_out_valid,
  output logic [LRB_W-1:0]                lrb_out_data,

  input  logic                            axi_aclken,
  input  logic                            axi_rst_n,
  input  logic                            axi_awvalid,
  output logic                            axi_awready,
  input  logic [11:0]                     axi_awaddr,
  input  logic                            axi_wvalid,
  output logic                            axi_wready,
  input  logic [31:0]                     axi_wdata,
  input  logic [3:0]                      axi_wstrb,
  output logic                            axi_bvalid,
  input  logic                            axi_bready,
  output logic [1:0]                      axi_bresp,
  input  logic                            axi_arvalid,
  output logic                            axi_arready,
  input  logic [11:0]                     axi_araddr,
  output logic                            axi_rvalid,
  input  logic                            axi_rready,
  output logic [31:0]                     axi_rdata,
  output logic [1:0]                      axi_rresp,
  output logic                            axi_irq,

  input  logic                            jtag_tck,
  input  logic                            jtag_tms,
  input  logic                            jtag_tdi,
  input  logic                            jtag_trst_n,
  output logic                            jtag_tdo,

  input  logic                            test_mode,
  input  logic                            scan_en,
  // chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]          scan_out
);

  // clocks
  logic                         pipe_clk;
  logic                         drain_clk;
  logic                         axi_clk;
  logic                         pipe_request;
  logic                         pipe_request_held;
  logic                         pipe_enable;
  logic                         drain_enable;

  // commit queue to sequencer
  logic                         head_valid;
  commit_t                      head;
  logic                         head_take;
  logic                         store_new;
  logic                         queue_empty;
  logic                         queue_active;
  logic                         sequencer_active;

  // beats and line writes
  beat_t                        read_beat;
  logic                         later;
  logic [LINE_BITS-1:0]         ec_data;
  logic [LINE_BYTES-1:0]        ec_par;
  logic [VRF_LANES-1:0]         ec_uncorrectable;
  logic                         cb_valid;
  logic [LINE_ADDR_W-1:0]       cb_line_addr;
  logic [LINE_BITS-1:0]         cb_data;
  logic [LINE_BYTES-1:0]        cb_be;
  logic [LINE_BYTES-1:0]        cb_par;
  logic                         cb_store_last;
  logic                         cb_fence;
  logic                         cb_later;

  // window, line store and drain
  logic                         lw_write;
  logic                         lw_alloc;
  logic [SLOT_W-1:0]            lw_slot;
  logic                         push_a_valid;
  logic [SLOT_W-1:0]            push_a_slot;
  logic [LINE_ADDR_W-1:0]       push_a_addr;
  logic                         push_b_valid;
  logic [SLOT_W-1:0]            push_b_slot;
  logic [LINE_ADDR_W-1:0]       push_b_addr;
  logic                         slot_free_valid;
  logic [SLOT_W-1:0]            slot_free_slot;
  logic [SLOT_W:0]              free_slots;
  logic                         fence_busy;
  logic                         window_empty;
  logic                         dr_read;
  logic [SLOT_W-1:0]            dr_slot;
  logic [LINE_BITS-1:0]         rd_data;
  logic [LINE_BYTES-1:0]        rd_be;
  logic [LINE_BYTES-1:0]        rd_par;
  logic                         drain_empty;
  logic                         drain_active;

  // registers and error reporting
  logic [3:0]                   close_idle;
  logic [15:0]                  corr_count;
  logic [15:0]                  uncorr_count;
  logic                         first_valid;
  logic [2:0]                   first_lane;
  logic [VREG_ID_W-1:0]         first_id;
  logic                         irq_pending;
  logic                         clear_corr;
  logic                         clear_uncorr;
  logic                         clear_first;
  logic                         clear_irq;

  // test
  logic                         core_reset_n;
  logic                         bist_active;
  logic                         bist_running;
  logic                         bist_done;
  logic [MACROS-1:0]            bist_fail;
  logic                         bist_ren;
  logic [SLOT_W-1:0]            bist_raddr;
  logic                         bist_wen;
  logic [SLOT_W-1:0]            bist_waddr;
  logic                         bist_wdata;
  logic [QUEUE_W-1:0]           queue_rdata;
  logic                         tap_start_level;
  logic                         core_start_level;
  logic                         tap_trst_n;
  logic                         tap_running;
  logic                         tap_done;
  logic [MACROS-1:0]            tap_fail;

  // core reset register
  // The block gates sit near the root of the tree, about 370 ps ahead of the registers that
  // port budgets count from, so no port may reach a gate enable. The core reset is registered
  // once on the free clock, and every core flop resets from that register except the ones that
  // drive cmt_ready, cmt_empty, vrf_req_valid, fl_valid, drn_valid and lrb_out_valid, which take
  // core_rst_n directly in their data path.
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  // block clock gates
  // the pipeline gate stays open one cycle past its last request, so that status
  // flops loaded by the last event also settle
  assign pipe_request = ~core_reset_n | bist_active | queue_active | sequencer_active
                      | ~window_empty | drain_active;

  always_ff @(posedge core_clk) begin
    pipe_request_held <= pipe_request;
  end

  assign pipe_enable = pipe_request | pipe_request_held;

  // a push needs a line write in CB or an open entry, both known early in the cycle, so the
  // late push decisions of the window stay off this enable
  assign drain_enable = drain_active | cb_valid | ~window_empty | bist_active;

  vsdb_clock_gate u_pipe_gate (
    .clk         (core_clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  vsdb_clock_gate u_drain_gate (
    .clk         (core_clk),
    .enable      (drain_enable),
    .test_enable (scan_en),
    .gclk        (drain_clk)
  );

  vsdb_clock_gate u_axi_gate (
    .clk         (core_clk),
    .enable      (axi_aclken),
    .test_enable (scan_en),
    .gclk        (axi_clk)
  );

  // commit input
  vsdb_commit_queue u_commit_queue (
    .clk           (pipe_clk),
    .free_clk      (core_clk),
    .rst_n         (core_reset_n),
    .port_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .cmt_valid     (cmt_valid),
    .cmt_ready     (cmt_ready),
    .cmt_addr      (cmt_addr),
    .cmt_eew       (cmt_eew),
    .cmt_vl        (cmt_vl),
    .cmt_masked    (cmt_masked),
    .cmt_lmul      (cmt_lmul),
    .cmt_vreg      (cmt_vreg),
    .cmt_vmask     (cmt_vmask),
    .cmt_fence     (cmt_fence),
    .cmt_next_page (cmt_next_page),
    .head_valid    (head_valid),
    .head          (head),
    .head_take     (head_take),
    .store_new     (store_new),
    .queue_empty   (queue_empty),
    .queue_active  (queue_active),
    .bist_active   (bist_active),
    .bist_ren      (bist_ren),
    .bist_raddr    (bist_raddr),
    .bist_wen      (bist_wen),
    .bist_waddr    (bist_waddr),
    .bist_wdata    (bist_wdata),
    .bist_rdata    (queue_rdata)
  );

  // beats, register reads and release
  vsdb_sequencer u_sequencer (
    .clk            (pipe_clk),
    .free_clk       (core_clk),
    .rst_n          (core_reset_n),
    .port_rst_n     (core_rst_n),
    .head_valid     (head_valid),
    .head           (head),
    .head_take      (head_take),
    .store_new      (store_new),
    .queue_empty    (queue_empty),
    .free_slots     (free_slots),
    .fence_busy     (fence_busy),
    .window_empty   (window_empty),
    .drain_empty    (drain_empty),
    .vrf_req_valid  (vrf_req_valid),
    .vrf_req_id     (vrf_req_id),
    .read_beat      (read_beat),
    .later          (later),
    .fl_valid       (fl_valid),
    .fl_vreg        (fl_vreg),
    .fl_vreg_valid  (fl_vreg_valid),
    .fl_vmask       (fl_vmask),
    .fl_vmask_valid (fl_vmask_valid),
    .cmt_empty      (cmt_empty),
    .active         (sequencer_active)
  );

  // error correction
  vsdb_ecc u_ecc (
    .clk              (pipe_clk),
    .status_clk       (core_clk),
    .rst_n            (core_reset_n),
    .read_valid       (read_beat.read),
    .read_id          (read_beat.id),
    .vrf_rsp_data     (vrf_rsp_data),
    .ec_data          (ec_data),
    .ec_par           (ec_par),
    .ec_uncorrectable (ec_uncorrectable),
    .clear_corr       (clear_corr),
    .clear_uncorr     (clear_uncorr),
    .clear_first      (clear_first),
    .clear_irq        (clear_irq),
    .corr_count       (corr_count),
    .uncorr_count     (uncorr_count),
    .first_valid      (first_valid),
    .first_lane       (first_lane),
    .first_id         (first_id),
    .irq_pending      (irq_pending)
  );

  // mask, rotation and combine
  vsdb_align u_align (
    .clk              (pipe_clk),
    .rst_n            (core_reset_n),
    .read_beat        (read_beat),
    .ec_data          (ec_data),
    .ec_par           (ec_par),
    .ec_uncorrectable (ec_uncorrectable),
    .later            (later),
    .cb_valid         (cb_valid),
    .cb_line_addr     (cb_line_addr),
    .cb_data          (cb_data),
    .cb_be            (cb_be),
    .cb_par           (cb_par),
    .cb_store_last    (cb_store_last),
    .cb_fence         (cb_fence),
    .cb_later         (cb_later)
  );

  // open lines
  vsdb_window #(
    .WINDOW_LINES (WINDOW_LINES)
  ) u_window (
    .clk             (pipe_clk),
    .rst_n           (core_reset_n),
    .cb_valid        (cb_valid),
    .cb_line_addr    (cb_line_addr),
    .cb_be           (cb_be),
    .cb_store_last   (cb_store_last),
    .cb_fence        (cb_fence),
    .cb_later        (cb_later),
    .close_idle      (close_idle),
    .lw_write        (lw_write),
    .lw_alloc        (lw_alloc),
    .lw_slot         (lw_slot),
    .push_a_valid    (push_a_valid),
    .push_a_slot     (push_a_slot),
    .push_a_addr     (push_a_addr),
    .push_b_valid    (push_b_valid),
    .push_b_slot     (push_b_slot),
    .push_b_addr     (push_b_addr),
    .slot_free_valid (slot_free_valid),
    .slot_free_slot  (slot_free_slot),
    .free_slots      (free_slots),
    .fence_busy      (fence_busy),
    .window_empty    (window_empty)
  );

  // line macros
  vsdb_line_store u_line_store (
    .clk         (pipe_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .lw_write    (lw_write),
    .lw_alloc    (lw_alloc),
    .lw_slot     (lw_slot),
    .cb_data     (cb_data),
    .cb_be       (cb_be),
    .cb_par      (cb_par),
    .dr_read     (dr_read),
    .dr_slot     (dr_slot),
    .rd_data     (rd_data),
    .rd_be       (rd_be),
    .rd_par      (rd_par),
    .bist_active (bist_active),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata)
  );

  // drain port
  vsdb_drain u_drain (
    .clk             (drain_clk),
    .rst_n           (core_reset_n),
    .port_rst_n      (core_rst_n),
    .push_a_valid    (push_a_valid),
    .push_a_slot     (push_a_slot),
    .push_a_addr     (push_a_addr),
    .push_b_valid    (push_b_valid),
    .push_b_slot     (push_b_slot),
    .push_b_addr     (push_b_addr),
    .dr_read         (dr_read),
    .dr_slot         (dr_slot),
    .rd_data         (rd_data),
    .rd_be           (rd_be),
    .rd_par          (rd_par),
    .slot_free_valid (slot_free_valid),
    .slot_free_slot  (slot_free_slot),
    .drn_valid       (drn_valid),
    .drn_ready       (drn_ready),
    .drn_addr        (drn_addr),
    .drn_data        (drn_data),
    .drn_be          (drn_be),
    .drn_par         (drn_par),
    .drain_empty     (drain_empty),
    .drain_active    (drain_active)
  );

  // load return bus
  vsdb_return_bus u_return_bus (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_valid  (lrb_in_valid),
    .in_data   (lrb_in_data),
    .out_valid (lrb_out_valid),
    .out_data  (lrb_out_data)
  );

  // axi registers
  vsdb_regs u_regs (
    .clk              (axi_clk),
    .rst_n            (axi_rst_n),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .close_idle       (close_idle),
    .cmt_empty        (cmt_empty),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_fail        (|bist_fail),
    .ecc_corr_count   (corr_count),
    .ecc_uncorr_count (uncorr_count),
    .ecc_first_valid  (first_valid),
    .ecc_first_lane   (first_lane),
    .ecc_first_id     (first_id),
    .irq_pending      (irq_pending),
    .clear_corr       (clear_corr),
    .clear_uncorr     (clear_uncorr),
    .clear_first      (clear_first),
    .clear_irq        (clear_irq),
    .irq              (axi_irq)
  );

  // memory test
  vsdb_mbist u_mbist (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .start_level  (core_start_level),
    .bist_active  (bist_active),
    .running      (bist_running),
    .done         (bist_done),
    .fail         (bist_fail),
    .bist_ren     (bist_ren),
    .bist_raddr   (bist_raddr),
    .bist_wen     (bist_wen),
    .bist_waddr   (bist_waddr),
    .bist_wdata   (bist_wdata),
    .queue_rdata  (queue_rdata),
    .line_rdata   ({rd_par, rd_be, rd_data})
  );

  // tap and its crossings
  vsdb_sync u_trst_sync (
    .clk (jtag_tck),
    .d   (jtag_trst_n),
    .q   (tap_trst_n)
  );

  vsdb_sync u_start_sync (
    .clk (core_clk),
    .d   (tap_start_level),
    .q   (core_start_level)
  );

  vsdb_sync #(
    .WIDTH (MACROS + 2)
  ) u_status_sync (
    .clk (jtag_tck),
    .d   ({bist_fail, bist_done, bist_running}),
    .q   ({tap_fail, tap_done, tap_running})
  );

  vsdb_tap u_tap (
    .tck          (jtag_tck),
    .trst_n       (tap_trst_n),
    .tms          (jtag_tms),
    .tdi          (jtag_tdi),
    .tdo          (jtag_tdo),
    .start_level  (tap_start_level),
    .running      (tap_running),
    .done         (tap_done),
    .fail         (tap_fail)
  );

  assign scan_out = '0;

endmodule
