module vsdb_sequencer
  import vsdb_pkg::*;
(
  input  logic                            clk,
  input  logic                            free_clk,
  input  logic                            rst_n,
  input  logic                            port_rst_n,

  input  logic                            head_valid,
  input  commit_t                         head,
  output logic                            head_take,
  input  logic                            store_new,
  input  logic                            queue_empty,

  input  logic [SLOT_W:0]                 free_slots,
  input  logic                            fence_busy,
  input  logic                            window_empty,
  input  logic                            drain_empty,

  output logic                            vrf_req_valid,
  output logic [VREG_ID_W-1:0]            vrf_req_id,
  output beat_t                           read_beat,
  output logic                            later,

  output logic                            fl_valid,
  output logic [GROUP_REGS*VREG_ID_W-1:0] fl_vreg,
  output logic [GROUP_REGS-1:0]           fl_vreg_valid,
  output logic [VREG_ID_W-1:0]            fl_vmask,
  output logic                            fl_vmask_valid,

  output logic                            cmt_empty,
  output logic                            active
);

  // beat positions VQ, VRF (two), EC, AL, CB, LW
  localparam int STAGES = 7;
  localparam int CB_STAGE = 5;
  localparam int LW_STAGE = 6;
  localparam int STORE_COUNT_W = 6;
  localparam int CREDIT_W = 3;

  typedef struct packed {
    logic [GROUP_REGS*VREG_ID_W-1:0] vreg;
    logic [1:0]                      lmul;
    logic                            masked;
    logic [VREG_ID_W-1:0]            vmask;
  } release_t;

  // head decode
  logic                         head_store;
  logic                         head_vl_zero;
  logic                         head_mask_read;
  logic [12:0]                  head_total;
  logic [12:0]                  head_limit;
  logic [12:0]                  head_bytes;
  logic [3:0]                   head_registers;
  logic [BYTE_COUNT_W-1:0]      head_last_bytes;
  logic [BYTE_COUNT_W:0]        head_end;
  logic                         head_flush;
  logic                         head_single;
  logic                         head_continues;

  // current store
  logic                         store_active;
  logic                         store_masked;
  logic [1:0]                   store_eew;
  logic [5:0]                   store_offset;
  logic [PAGE_W-1:0]            store_page;
  logic [PAGE_W-1:0]            store_next_page;
  logic                         store_page_valid;
  logic [LINE_INDEX_W-1:0]      store_line;
  logic                         store_past;
  logic [GROUP_REGS*VREG_ID_W-1:0] store_vreg;
  logic [2:0]                   store_index;
  logic [3:0]                   store_remaining;
  logic                         store_flush;
  logic [BYTE_COUNT_W-1:0]      store_last_bytes;

  logic                         store_data;
  logic                         store_final_data;
  logic                         store_beat_last;
  logic                         page_ready;

  // issue
  logic [CREDIT_W-1:0]          lines_in_flight;
  logic                         line_credit;
  logic                         hold;
  logic                         store_issue;
  logic                         ride;
  logic                         start;
  logic                         fence_issue;
  logic                         page_take;
  logic                         load_store;
  logic                         issue_line;
  logic                         issue_valid;
  beat_t                        next_beat;

  // pipeline
  beat_t                        vq_beat;
  beat_t                        vrf1_beat;
  beat_t                        vrf2_beat;
  logic [STAGES-1:0]            stage_valid;
  logic [CB_STAGE:0]            stage_line;
  logic [CB_STAGE:0]            stage_fence;
  logic [STAGES-1:0]            stage_last;
  logic                         fence_in_flight;

  // release
  release_t                     release_table [RELEASE_DEPTH];
  logic [RELEASE_IDX_W-1:0]     release_write;
  logic [RELEASE_IDX_W-1:0]     release_read;
  release_t                     release_entry;
  release_t                     release_head;
  logic                         release_now;

  logic [STORE_COUNT_W-1:0]     store_count;
  logic                         empty_next;

  // head decode
  // vl is clamped to the group, so an illegal vl still reads at most 2^lmul registers
  assign head_store = head_valid & ~head.fence & ~head.next_page;
  assign head_vl_zero = head.vl == '0;
  assign head_mask_read = head.masked & ~head_vl_zero;

  assign head_total = 13'(head.vl) << head.eew;
  assign head_limit = 13'd64 << head.lmul;
  assign head_bytes = (head_total > head_limit) ? head_limit : head_total;
  assign head_registers = 4'(head_bytes[12:6]) + 4'(head_bytes[5:0] != '0);
  assign head_last_bytes = (head_bytes[5:0] == '0) ? 7'd64 : {1'b0, head_bytes[5:0]};
  assign head_end = {2'b00, head.addr[5:0]} + {1'b0, head_last_bytes};
  assign head_flush = ~head_vl_zero & (head.addr[5:0] != '0) & (head_end > 8'd64);
  assign head_single = head_registers == 4'd1;
  assign head_continues = head_mask_read | (~head_vl_zero & (~head_single | head_flush));

  // next beat of the current store: data registers, then the flush line
  assign store_data = store_remaining != '0;
  assign store_final_data = store_remaining == 4'd1;
  assign store_beat_last = ~store_data | (store_final_data & ~store_flush);
  assign page_ready = ~store_past | store_page_valid;

  // issue rules
  // every beat of the current store writes a line, so each takes a slot credit
  assign line_credit = free_slots > (SLOT_W + 1)'(lines_in_flight);
  assign fence_in_flight = |stage_fence;
  assign hold = fence_in_flight | fence_busy;

  assign store_issue = store_active & ~hold & line_credit & page_ready;
  assign ride = store_issue & ~store_data & head_store & head_mask_read;
  assign start = ~store_active & ~hold & head_store & (head_mask_read | head_vl_zero | line_credit);
  assign fence_issue = ~store_active & ~hold & head_valid & head.fence;
  assign page_take = head_valid & head.next_page;
  assign load_store = start | ride;

  assign head_take = load_store | fence_issue | page_take;
  assign issue_line = store_issue | (start & ~head.masked & ~head_vl_zero);
  assign issue_valid = store_issue | start | fence_issue;

  // beat contents
  always_comb begin
    next_beat = '0;
    if (store_issue) begin
      next_beat.read = store_data | ride;
      next_beat.mask = ride;
      next_beat.data = store_data;
      next_beat.flush = ~store_data;
      next_beat.last = store_beat_last;
      next_beat.index = store_index;
      next_beat.masked = store_masked;
      next_beat.eew = store_eew;
      next_beat.offset = store_offset;
      next_beat.bytes = store_final_data ? store_last_bytes : 7'd64;
      next_beat.line = {store_past ? store_next_page : store_page, store_line};
      next_beat.id = ride ? head.vmask : store_vreg[store_index*VREG_ID_W +: VREG_ID_W];
    end else if (start) begin
      next_beat.read = ~head_vl_zero;
      next_beat.mask = head_mask_read;
      next_beat.data = ~head.masked & ~head_vl_zero;
      next_beat.last = ~head_continues;
      next_beat.index = 3'd0;
      next_beat.masked = head.masked;
      next_beat.eew = head.eew;
      next_beat.offset = head.addr[5:0];
      next_beat.bytes = head_single ? head_last_bytes : 7'd64;
      next_beat.line = head.addr[ADDR_W-1:6];
      next_beat.id = head.masked ? head.vmask : head.vreg[VREG_ID_W-1:0];
    end else if (fence_issue) begin
      next_beat.fence = 1'b1;
    end
  end

  // current store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_active <= 1'b0;
    end else if (load_store) begin
      store_active <= head_continues;
    end else if (store_issue && store_beat_last) begin
      store_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_store) begin
      store_masked <= head.masked;
      store_eew <= head.eew;
      store_offset <= head.addr[5:0];
      store_page <= head.addr[ADDR_W-1:12];
      store_vreg <= head.vreg;
      store_flush <= head_flush;
      store_last_bytes <= head_last_bytes;
      if (head.masked) begin
        store_line <= head.addr[11:6];
        store_past <= 1'b0;
        store_index <= 3'd0;
        store_remaining <= head_registers;
      end else begin
        store_line <= head.addr[11:6] + 6'd1;
        store_past <= head.addr[11:6] == 6'd63;
        store_index <= 3'd1;
        store_remaining <= head_registers - 4'd1;
      end
    end else if (store_issue && store_data) begin
      store_line <= store_line + 6'd1;
      store_past <= store_past | (store_line == 6'd63);
      store_index <= store_index + 3'd1;
      store_remaining <= store_remaining - 4'd1;
    end
  end

  // next-page beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_page_valid <= 1'b0;
    end else if (load_store) begin
      store_page_valid <= 1'b0;
    end else if (page_take && store_active) begin
      store_page_valid <= 1'b1;
    end
  end

  // only the first next-page beat behind a store sets its page, later ones are dropped
  always_ff @(posedge clk) begin
    if (page_take && store_active && !store_page_valid) begin
      store_next_page <= head.addr[ADDR_W-1:12];
    end
  end

  // vq and vrf stages
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      vq_beat.read <= 1'b0;
    end else begin
      vq_beat.read <= next_beat.read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vq_beat.mask <= 1'b0;
      vq_beat.data <= 1'b0;
      vq_beat.flush <= 1'b0;
      vq_beat.fence <= 1'b0;
      vq_beat.last <= 1'b0;
      vrf1_beat.read <= 1'b0;
      vrf1_beat.mask <= 1'b0;
      vrf1_beat.data <= 1'b0;
      vrf1_beat.flush <= 1'b0;
      vrf1_beat.fence <= 1'b0;
      vrf1_beat.last <= 1'b0;
      vrf2_beat.read <= 1'b0;
      vrf2_beat.mask <= 1'b0;
      vrf2_beat.data <= 1'b0;
      vrf2_beat.flush <= 1'b0;
      vrf2_beat.fence <= 1'b0;
      vrf2_beat.last <= 1'b0;
    end else begin
      vq_beat.mask <= next_beat.mask;
      vq_beat.data <= next_beat.data;
      vq_beat.flush <= next_beat.flush;
      vq_beat.fence <= next_beat.fence;
      vq_beat.last <= next_beat.last;
      vrf1_beat.read <= vq_beat.read;
      vrf1_beat.mask <= vq_beat.mask;
      vrf1_beat.data <= vq_beat.data;
      vrf1_beat.flush <= vq_beat.flush;
      vrf1_beat.fence <= vq_beat.fence;
      vrf1_beat.last <= vq_beat.last;
      vrf2_beat.read <= vrf1_beat.read;
      vrf2_beat.mask <= vrf1_beat.mask;
      vrf2_beat.data <= vrf1_beat.data;
      vrf2_beat.flush <= vrf1_beat.flush;
      vrf2_beat.fence <= vrf1_beat.fence;
      vrf2_beat.last <= vrf1_beat.last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      vq_beat.index <= next_beat.index;
      vq_beat.masked <= next_beat.masked;
      vq_beat.eew <= next_beat.eew;
      vq_beat.offset <= next_beat.offset;
      vq_beat.bytes <= next_beat.bytes;
      vq_beat.line <= next_beat.line;
      vq_beat.id <= next_beat.id;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      vrf1_beat.index <= vq_beat.index;
      vrf1_beat.masked <= vq_beat.masked;
      vrf1_beat.eew <= vq_beat.eew;
      vrf1_beat.offset <= vq_beat.offset;
      vrf1_beat.bytes <= vq_beat.bytes;
      vrf1_beat.line <= vq_beat.line;
      vrf1_beat.id <= vq_beat.id;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      vrf2_beat.index <= vrf1_beat.index;
      vrf2_beat.masked <= vrf1_beat.masked;
      vrf2_beat.eew <= vrf1_beat.eew;
      vrf2_beat.offset <= vrf1_beat.offset;
      vrf2_beat.bytes <= vrf1_beat.bytes;
      vrf2_beat.line <= vrf1_beat.line;
      vrf2_beat.id <= vrf1_beat.id;
    end
  end

  assign vrf_req_valid = vq_beat.read;
  assign vrf_req_id = vq_beat.id;
  assign read_beat = vrf2_beat;

  // beat positions up to LW
  // nothing stalls after VQ, so a beat issued in cycle t is in CB in t+6 and in LW in t+7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_line <= '0;
      stage_fence <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue_valid};
      stage_line <= {stage_line[CB_STAGE-1:0], issue_line};
      stage_fence <= {stage_fence[CB_STAGE-1:0], fence_issue};
      stage_last <= {stage_last[STAGES-2:0], next_beat.last};
    end
  end

  // slot credits for line beats in VQ..CB
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_in_flight <= '0;
    end else begin
      lines_in_flight <= lines_in_flight + CREDIT_W'(issue_line) - CREDIT_W'(stage_line[CB_STAGE]);
    end
  end

  // release table, in store order
  assign release_entry.vreg = head.vreg;
  assign release_entry.lmul = head.lmul;
  assign release_entry.masked = head.masked;
  assign release_entry.vmask = head.vmask;
  assign release_now = stage_last[LW_STAGE];
  assign release_head = release_table[release_read];

  always_ff @(posedge clk) begin
    if (load_store) begin
      release_table[release_write] <= release_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_write <= '0;
      release_read <= '0;
    end else begin
      release_write <= release_write + RELEASE_IDX_W'(load_store);
      release_read <= release_read + RELEASE_IDX_W'(release_now);
    end
  end

  // freelist port
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      fl_valid <= 1'b0;
    end else begin
      fl_valid <= release_now;
    end
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      fl_vreg <= release_head.vreg;
      fl_vreg_valid <= 8'hFF >> (4'd8 - (4'd1 << release_head.lmul));
      fl_vmask <= release_head.vmask;
      fl_vmask_valid <= release_head.masked;
    end
  end

  // younger stores for the close rule
  // a store is counted from its cycle in CI until its last beat leaves CB
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count <= '0;
    end else begin
      store_count <= store_count + STORE_COUNT_W'(store_new) - STORE_COUNT_W'(stage_last[CB_STAGE]);
    end
  end

  assign later = (store_count[STORE_COUNT_W-1:1] != '0) | store_new;

  // block status
  // the port flops hold the gate open, so that the first reset edge after power-up clears them
  assign active = store_active | (|stage_valid) | fl_valid | vq_beat.read;
  assign empty_next = queue_empty & ~active & window_empty & drain_empty;

  always_ff @(posedge free_clk) begin
    if (!port_rst_n) begin
      cmt_empty <= 1'b0;
    end else begin
      cmt_empty <= empty_next;
    end
  end

endmodule
