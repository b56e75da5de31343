module vsdb_tb;

  localparam int OPS_MAX = 4096;
  localparam int IMAGE_MAX = 2048;
  localparam int LINES_MAX = 1024;
  localparam int RELEASE_MAX = 2048;
  localparam int HASH_SIZE = 4096;
  localparam int READS_MAX = 8192;
  localparam int MEASURE_MAX = 512;
  localparam int CYCLE_LIMIT = 200000;
  localparam int WAIT_LIMIT = 30000;
  localparam int ERROR_LIMIT = 40;

  // op codes of model/gen_cases.py
  localparam logic [7:0] OP_COMMIT = 8'h01;
  localparam logic [7:0] OP_WAIT = 8'h02;
  localparam logic [7:0] OP_WAIT_EMPTY = 8'h03;
  localparam logic [7:0] OP_INJECT = 8'h04;
  localparam logic [7:0] OP_READY = 8'h05;
  localparam logic [7:0] OP_LRB = 8'h06;
  localparam logic [7:0] OP_TEST_MODE = 8'h07;
  localparam logic [7:0] OP_TCK = 8'h08;
  localparam logic [7:0] OP_CORE_RESET = 8'h09;
  localparam logic [7:0] OP_AXI_RESET = 8'h0A;
  localparam logic [7:0] OP_JTAG_RESET = 8'h0B;
  localparam logic [7:0] OP_JUNK = 8'h0C;
  localparam logic [7:0] OP_INJECT_LANES = 8'h0D;
  localparam logic [7:0] OP_AXI_WRITE = 8'h10;
  localparam logic [7:0] OP_AXI_READ = 8'h11;
  localparam logic [7:0] OP_AXI_RW = 8'h12;
  localparam logic [7:0] OP_SWEEP_CHECK = 8'h13;
  localparam logic [7:0] OP_IRQ_CHECK = 8'h14;
  localparam logic [7:0] OP_SEGMENT = 8'h15;
  localparam logic [7:0] OP_AXI_WRITE_PAIR = 8'h16;
  localparam logic [7:0] OP_AXI_READ_PAIR = 8'h17;
  localparam logic [7:0] OP_TAP_IDCODE = 8'h20;
  localparam logic [7:0] OP_TAP_BYPASS = 8'h21;
  localparam logic [7:0] OP_TAP_BIST_START = 8'h22;
  localparam logic [7:0] OP_TAP_STATUS = 8'h23;
  localparam logic [7:0] OP_BIST_RUN = 8'h24;
  localparam logic [7:0] OP_BIST_COMPARE = 8'h25;
  localparam logic [7:0] OP_END = 8'h3F;

  // pattern modes
  localparam int ALWAYS = 0;
  localparam int TOGGLE = 1;
  localparam int PERCENT = 2;
  localparam int PERIOD = 3;
  localparam int BURST = 4;
  localparam int NEVER = 5;
  localparam int AFTER_VALID = 6;
  localparam int AFTER_RISE = 7;

  // registers and instructions
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ECC_CORR = 12'h00C;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h05DB0001;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic cmt_valid;
  logic cmt_ready;
  logic [55:0] cmt_addr;
  logic [1:0] cmt_eew;
  logic [9:0] cmt_vl;
  logic cmt_masked;
  logic [1:0] cmt_lmul;
  logic [55:0] cmt_vreg;
  logic [6:0] cmt_vmask;
  logic cmt_fence;
  logic cmt_next_page;
  logic cmt_empty;
  logic vrf_req_valid;
  logic [6:0] vrf_req_id;
  logic [575:0] vrf_rsp_data;
  logic fl_valid;
  logic [55:0] fl_vreg;
  logic [7:0] fl_vreg_valid;
  logic [6:0] fl_vmask;
  logic fl_vmask_valid;
  logic drn_valid;
  logic drn_ready;
  logic [49:0] drn_addr;
  logic [511:0] drn_data;
  logic [63:0] drn_be;
  logic [63:0] drn_par;
  logic lrb_in_valid;
  logic [599:0] lrb_in_data;
  logic lrb_out_valid;
  logic [599:0] lrb_out_data;
  logic axi_aclken;
  logic axi_rst_n;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_irq;
  logic jtag_tck;
  logic jtag_tms;
  logic jtag_tdi;
  logic jtag_tdo;
  logic jtag_trst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  vsdb dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cmt_valid(cmt_valid),
    .cmt_ready(cmt_ready),
    .cmt_addr(cmt_addr),
    .cmt_eew(cmt_eew),
    .cmt_vl(cmt_vl),
    .cmt_masked(cmt_masked),
    .cmt_lmul(cmt_lmul),
    .cmt_vreg(cmt_vreg),
    .cmt_vmask(cmt_vmask),
    .cmt_fence(cmt_fence),
    .cmt_next_page(cmt_next_page),
    .cmt_empty(cmt_empty),
    .vrf_req_valid(vrf_req_valid),
    .vrf_req_id(vrf_req_id),
    .vrf_rsp_data(vrf_rsp_data),
    .fl_valid(fl_valid),
    .fl_vreg(fl_vreg),
    .fl_vreg_valid(fl_vreg_valid),
    .fl_vmask(fl_vmask),
    .fl_vmask_valid(fl_vmask_valid),
    .drn_valid(drn_valid),
    .drn_ready(drn_ready),
    .drn_addr(drn_addr),
    .drn_data(drn_data),
    .drn_be(drn_be),
    .drn_par(drn_par),
    .lrb_in_valid(lrb_in_valid),
    .lrb_in_data(lrb_in_data),
    .lrb_out_valid(lrb_out_valid),
    .lrb_out_data(lrb_out_data),
    .axi_aclken(axi_aclken),
    .axi_rst_n(axi_rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_irq(axi_irq),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .jtag_trst_n(jtag_trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test;
  real period_ns;
  real skew_ns;
  logic axi_clk;
  logic tck_run;
  int unsigned cycle;
  int errors;
  int op_index;
  logic finished;
  logic trace;
  logic [63:0] drive_seed;
  logic [63:0] script_seed;

  // case files
  logic [191:0] ops [0:OPS_MAX];
  logic [575:0] vrf [0:128];
  logic [703:0] image [0:IMAGE_MAX];
  logic [703:0] lines [0:LINES_MAX];
  logic [71:0] releases [0:RELEASE_MAX];

  // shadow memory of drained lines
  logic shadow_used [0:HASH_SIZE-1];
  logic shadow_seen [0:HASH_SIZE-1];
  logic [49:0] shadow_addr [0:HASH_SIZE-1];
  logic [63:0] shadow_be [0:HASH_SIZE-1];
  logic [511:0] shadow_data [0:HASH_SIZE-1];
  logic [63:0] shadow_par [0:HASH_SIZE-1];

  // core-domain bookkeeping
  logic checks_on;
  logic rst_prev;
  logic release_core;
  int accepted_stores;
  int release_index;
  int unsigned last_commit_cycle;
  logic [6:0] reads [0:READS_MAX-1];
  int reads_head;
  int reads_tail;
  logic cur_lone;
  logic cur_latency;
  int cur_count;
  int cur_group;
  logic [191:0] cur_op;
  logic cur_timed;
  int cur_first;
  logic beat_taken;
  logic timed_active;
  logic timed_drain;
  int timed_store;
  int timed_reads;
  int timed_reads_seen;
  int unsigned timed_commit;
  int unsigned timed_drain_at;
  int unsigned timed_release_at;
  logic exact_active;
  int exact_remaining;
  int lines_index;
  logic latency_pending;
  int unsigned latency_commit;
  int latency_worst;
  int latency_count;
  logic [191:0] latency_op;
  int drained_lines;
  int releases_seen;
  logic hold_valid;
  logic [49:0] hold_addr;
  logic [511:0] hold_data;
  logic [63:0] hold_be;
  logic [63:0] hold_par;

  // segment of expected lines, each version of a line once, in the order of its epochs
  logic segment_active;
  logic segment_back_to_back;
  int segment_base;
  int segment_count;
  int segment_left;
  int unsigned segment_deadline;
  int unsigned segment_start;
  int unsigned segment_first;
  int unsigned segment_last;
  logic segment_matched [1:LINES_MAX];

  // throughput measurement
  int measure_count;
  int measure_low;
  int measure_group [0:MEASURE_MAX-1];
  logic [49:0] measure_base [0:MEASURE_MAX-1];
  int measure_lines [0:MEASURE_MAX-1];
  int measure_drained [0:MEASURE_MAX-1];
  int unsigned measure_first [0:MEASURE_MAX-1];

  // stimulus patterns
  int ready_mode;
  int ready_a;
  int ready_b;
  int ready_phase;
  int lrb_mode;
  int lrb_a;
  int lrb_b;
  int lrb_phase;
  logic ready_seen;
  int ready_hold;
  logic valid_before;
  logic junk;
  logic rsp_valid_1;
  logic rsp_valid_2;
  logic [6:0] rsp_id_1;
  logic [6:0] rsp_id_2;

  // return bus reference
  logic ref_valid_1;
  logic ref_valid_2;
  logic [599:0] ref_data_1;
  logic [599:0] ref_data_2;
  logic ref_known;

  // axi master state
  logic axi_busy;
  logic axi_checks_on;
  int recorded [0:63];
  int recorded_count;

  // tap and bist
  int unsigned tap_update_cycle;
  int unsigned bist_cycles [0:7];

  // helpers
  function automatic logic [63:0] next_random(input logic [63:0] state);
    logic [63:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  function automatic logic [63:0] drive_random();
    drive_seed = next_random(drive_seed);
    return drive_seed;
  endfunction

  function automatic logic [63:0] script_random();
    script_seed = next_random(script_seed);
    return script_seed;
  endfunction

  function automatic logic [63:0] byte_parity(input logic [511:0] data);
    logic [63:0] parity;
    for (int i = 0; i < 64; i++) begin
      parity[i] = ^data[8*i +: 8];
    end
    return parity;
  endfunction

  function automatic logic [511:0] byte_mask(input logic [63:0] enable);
    logic [511:0] mask;
    for (int i = 0; i < 64; i++) begin
      mask[8*i +: 8] = {8{enable[i]}};
    end
    return mask;
  endfunction

  function automatic int element_bytes(input logic [1:0] eew);
    return 1 << eew;
  endfunction

  function automatic int store_bytes(input logic [1:0] eew, input logic [9:0] vl, input logic [1:0] lmul);
    int length;
    int group;
    group = (1 << lmul) * (64 >> eew);
    length = (vl > group) ? group : int'(vl);
    return length * element_bytes(eew);
  endfunction

  function automatic int active_registers(input logic [1:0] eew, input logic [9:0] vl, input logic [1:0] lmul);
    return (store_bytes(eew, vl, lmul) + 63) / 64;
  endfunction

  // mask read, data reads and a flush when the last byte lies past the last data line
  function automatic int store_beats(input logic [1:0] eew, input logic [9:0] vl, input logic [1:0] lmul,
                                     input logic masked, input logic [5:0] offset);
    int count;
    count = active_registers(eew, vl, lmul);
    if (count == 0) begin
      return 1;
    end
    return int'(masked) + count + int'(int'(offset) + store_bytes(eew, vl, lmul) > 64 * count);
  endfunction

  task automatic report(input string message);
    if (finished) begin
      return;
    end
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d op %0d: %s", cycle, op_index, message);
    end
    if (errors == ERROR_LIMIT) begin
      $display("ERROR too many errors, run stopped");
      finish_run();
    end
  endtask

  task automatic fatal(input string message);
    report(message);
    finish_run();
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      $display("run %s: %0d cycles, %0d stores, %0d lines drained, %0d releases, %0d errors",
               test, cycle, accepted_stores, drained_lines, releases_seen, errors);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", errors);
      end
      $finish;
    end
  endtask

  // clocks: axi_clk rises on every other core_clk edge, jtag_tck runs apart
  initial begin
    core_clk = 0;
    axi_clk = 0;
    cycle = 0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    skew_ns = period_ns * 0.2;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      axi_clk = ~axi_clk;
      cycle = cycle + 1;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  initial begin
    jtag_tck = 0;
    tck_run = 1;
    #3.37;
    forever begin
      #10;
      if (tck_run || jtag_tck) begin
        jtag_tck = ~jtag_tck;
      end
    end
  end

  initial begin
    wait (cycle == CYCLE_LIMIT);
    fatal("watchdog: the run did not end");
  end

  // shadow memory
  function automatic int shadow_slot(input logic [49:0] addr);
    logic [49:0] mixed;
    mixed = addr ^ (addr >> 12) ^ (addr >> 24) ^ (addr >> 36);
    return int'(mixed[11:0]);
  endfunction

  function automatic int shadow_find(input logic [49:0] addr, input logic insert);
    int slot;
    slot = shadow_slot(addr);
    for (int probe = 0; probe < HASH_SIZE; probe++) begin
      if (!shadow_used[slot]) begin
        if (!insert) begin
          return -1;
        end
        shadow_used[slot] = 1;
        shadow_seen[slot] = 0;
        shadow_addr[slot] = addr;
        shadow_be[slot] = 0;
        shadow_data[slot] = 0;
        shadow_par[slot] = 0;
        return slot;
      end
      if (shadow_addr[slot] == addr) begin
        return slot;
      end
      slot = (slot + 1) % HASH_SIZE;
    end
    return -1;
  endfunction

  task automatic shadow_clear();
    for (int i = 0; i < HASH_SIZE; i++) begin
      shadow_used[i] = 0;
      shadow_seen[i] = 0;
    end
  endtask

  task automatic match_segment(input logic [511:0] mask);
    int found;
    logic [703:0] entry;
    logic [63:0] expect_par;
    found = 0;
    for (int i = segment_base; i < segment_base + segment_count && found == 0; i++) begin
      if (!segment_matched[i] && lines[i][689:640] == drn_addr) begin
        found = i;
      end
    end
    if (found == 0) begin
      report($sformatf("line %h drained, but the segment holds no further version of it", drn_addr));
      return;
    end
    entry = lines[found];
    segment_matched[found] = 1;
    segment_left--;
    if (segment_first == 0) begin
      segment_first = cycle;
    end
    segment_last = cycle;
    expect_par = (byte_parity(entry[511:0]) ^ entry[639:576]) & entry[575:512];
    if (drn_be != entry[575:512] || (drn_data & mask) != entry[511:0] || drn_par != expect_par) begin
      report($sformatf("line %h version %0d: be %h par %h, expected be %h par %h, data %s", drn_addr,
                       found - segment_base, drn_be, drn_par, entry[575:512], expect_par,
                       ((drn_data & mask) != entry[511:0]) ? "differs" : "equal"));
    end
    for (int i = segment_base; i < segment_base + segment_count; i++) begin
      if (!segment_matched[i] && lines[i][697:690] < entry[697:690]) begin
        report($sformatf("line %h of epoch %0d drained before line %h of epoch %0d", drn_addr, entry[697:690],
                         lines[i][689:640], lines[i][697:690]));
        break;
      end
    end
  endtask

  task automatic begin_segment(input int count, input int unsigned deadline, input logic back_to_back);
    segment_active = 1;
    segment_base = lines_index + 1;
    segment_count = count;
    segment_left = count;
    segment_deadline = deadline;
    segment_back_to_back = back_to_back;
    segment_start = 0;
    segment_first = 0;
    segment_last = 0;
    for (int i = segment_base; i < segment_base + count; i++) begin
      segment_matched[i] = 0;
    end
    lines_index += count;
    if (lines_index > int'(lines[0])) begin
      fatal("segment past the end of the expected lines");
    end
  endtask

  task automatic end_segment();
    if (!segment_active) begin
      return;
    end
    segment_active = 0;
    if (segment_left != 0) begin
      for (int i = segment_base; i < segment_base + segment_count; i++) begin
        if (!segment_matched[i]) begin
          report($sformatf("line %h of epoch %0d never drained", lines[i][689:640], lines[i][697:690]));
        end
      end
    end else begin
      if (segment_deadline != 0 && segment_last - segment_start > segment_deadline) begin
        report($sformatf("segment took %0d cycles from its first commit to its last line, at most %0d expected",
                         segment_last - segment_start, segment_deadline));
      end
      if (segment_back_to_back && segment_last - segment_first != segment_count - 1) begin
        report($sformatf("%0d lines drained over %0d cycles, expected one a cycle", segment_count,
                         segment_last - segment_first + 1));
      end
    end
  endtask

  // drained line
  task automatic accept_line();
    int slot;
    logic [511:0] mask;
    logic [703:0] entry;
    logic [63:0] expect_par;
    drained_lines++;
    if (trace) begin
      $display("trace %0d drain %h be %h", cycle, drn_addr, drn_be);
    end
    slot = shadow_find(drn_addr, 1);
    if (slot < 0) begin
      fatal("shadow memory full");
    end
    mask = byte_mask(drn_be);
    shadow_data[slot] = (shadow_data[slot] & ~mask) | (drn_data & mask);
    shadow_par[slot] = (shadow_par[slot] & ~drn_be) | (drn_par & drn_be);
    shadow_be[slot] = shadow_be[slot] | drn_be;

    // lone stores drain their own lines in order
    if (exact_active) begin
      if (exact_remaining == 0 || lines_index >= int'(lines[0])) begin
        report($sformatf("line %h drained, but the lone store has no line left", drn_addr));
      end else begin
        lines_index++;
        entry = lines[lines_index];
        exact_remaining--;
        expect_par = (byte_parity(entry[511:0]) ^ entry[639:576]) & entry[575:512];
        if (drn_addr != entry[689:640] || drn_be != entry[575:512]
            || (drn_data & mask) != entry[511:0] || drn_par != expect_par) begin
          report($sformatf("lone store line %0d: drained addr %h be %h par %h, expected addr %h be %h par %h (poison %h), data %s",
                           lines_index, drn_addr, drn_be, drn_par, entry[689:640], entry[575:512], expect_par,
                           entry[639:576], ((drn_data & mask) != entry[511:0]) ? "differs" : "equal"));
        end
      end
    end

    // directed segment
    if (!exact_active && segment_active) begin
      match_segment(mask);
    end

    // first drain beat of each measured store
    for (int k = measure_low; k < measure_count; k++) begin
      if (measure_drained[k] < measure_lines[k] && drn_addr >= measure_base[k]
          && drn_addr < measure_base[k] + 50'(measure_lines[k])) begin
        if (measure_drained[k] == 0) begin
          measure_first[k] = cycle;
        end
        measure_drained[k]++;
        break;
      end
    end
    while (measure_low < measure_count && measure_drained[measure_low] >= measure_lines[measure_low]) begin
      measure_low++;
    end
  endtask

  // core-domain checks, sampled mid-cycle
  task automatic core_monitor();
    logic rst_now;
    logic [71:0] expected;
    int count;
    rst_now = core_rst_n;

    // return bus against two ideal stages
    if (checks_on) begin
      if (lrb_out_valid !== ref_valid_2) begin
        report($sformatf("lrb_out_valid %b, expected %b (lrb_in_valid two cycles before)", lrb_out_valid, ref_valid_2));
      end else if (ref_known && lrb_out_data !== ref_data_2) begin
        report($sformatf("lrb_out_data differs from the last beat that passed both stages (valid %b)", lrb_out_valid));
      end
    end
    if (ref_valid_1 && rst_now) begin
      ref_known = 1;
      ref_data_2 = ref_data_1;
    end
    ref_valid_2 = rst_now && ref_valid_1;
    ref_valid_1 = rst_now && lrb_in_valid;
    if (lrb_in_valid) begin
      ref_data_1 = lrb_in_data;
    end

    // vrf responds two cycles after each request
    rsp_valid_2 = rsp_valid_1;
    rsp_id_2 = rsp_id_1;
    rsp_valid_1 = vrf_req_valid === 1'b1;
    rsp_id_1 = vrf_req_id;

    if (!rst_now) begin
      if (rst_prev) begin
        shadow_clear();
        reads_head = reads_tail;
        release_index = accepted_stores;
        exact_remaining = 0;
        latency_pending = 0;
        timed_active = 0;
        segment_active = 0;
        hold_valid = 0;
        beat_taken = 0;
      end else if (cycle != 0) begin
        // also in the first cycle after power-up, whatever the flops started at, but not at a
        // falling core_clk at time 0, which a random start can give before any edge
        if (cmt_ready !== 0 || cmt_empty !== 0 || drn_valid !== 0 || fl_valid !== 0 || vrf_req_valid !== 0
            || lrb_out_valid !== 0) begin
          report($sformatf("in core reset: cmt_ready %b cmt_empty %b drn_valid %b fl_valid %b vrf_req_valid %b lrb_out_valid %b",
                           cmt_ready, cmt_empty, drn_valid, fl_valid, vrf_req_valid, lrb_out_valid));
        end
      end
      checks_on = 1;
      rst_prev = 0;
      return;
    end
    if (!checks_on) begin
      return;
    end
    if (!rst_prev) begin
      if (cmt_ready !== 0 || cmt_empty !== 0 || drn_valid !== 0 || fl_valid !== 0 || vrf_req_valid !== 0) begin
        report($sformatf("first cycle after core reset: cmt_ready %b cmt_empty %b drn_valid %b fl_valid %b vrf_req_valid %b",
                         cmt_ready, cmt_empty, drn_valid, fl_valid, vrf_req_valid));
      end
    end
    rst_prev = 1;

    // no unknown control output after reset
    if ($isunknown({cmt_ready, cmt_empty, vrf_req_valid, fl_valid, drn_valid, lrb_out_valid})) begin
      report($sformatf("unknown control output: cmt_ready %b cmt_empty %b vrf_req_valid %b fl_valid %b drn_valid %b lrb_out_valid %b",
                       cmt_ready, cmt_empty, vrf_req_valid, fl_valid, drn_valid, lrb_out_valid));
    end
    if (cmt_empty === 1'b1 && (drn_valid === 1'b1 || vrf_req_valid === 1'b1)) begin
      report($sformatf("cmt_empty high with drn_valid %b vrf_req_valid %b", drn_valid, vrf_req_valid));
    end
    if (beat_taken && cmt_empty !== 1'b0) begin
      report("cmt_empty not low in the cycle after a beat was accepted");
    end
    beat_taken = 0;

    // commit handshake
    if (cmt_valid && cmt_ready === 1'b1) begin
      if (trace) begin
        $display("trace %0d commit fence %b next_page %b addr %h eew %0d vl %0d masked %b lmul %0d", cycle, cmt_fence,
                 cmt_next_page, cmt_addr, cmt_eew, cmt_vl, cmt_masked, cmt_lmul);
      end
      beat_taken = 1;
      last_commit_cycle = cycle;
      if (segment_active && segment_start == 0) begin
        segment_start = cycle;
      end
      if (!cmt_fence && !cmt_next_page) begin
        accepted_stores++;
        count = active_registers(cmt_eew, cmt_vl, cmt_lmul);

        // a vl = 0 store reads no register, not even its mask
        if (cmt_masked && count > 0) begin
          reads[reads_tail % READS_MAX] = cmt_vmask;
          reads_tail++;
        end
        for (int i = 0; i < count; i++) begin
          reads[reads_tail % READS_MAX] = cmt_vreg[7*i +: 7];
          reads_tail++;
        end
        if (cur_lone) begin
          exact_active = 1;
          exact_remaining += cur_count;
        end
        if (cur_latency) begin
          latency_pending = 1;
          latency_commit = cycle;
          latency_op = cur_op;
        end

        // pipeline timing of a store alone on an idle block
        if (cur_timed) begin
          timed_active = 1;
          timed_store = accepted_stores - 1;
          timed_commit = cycle;
          timed_reads = count + int'(cmt_masked && count > 0);
          timed_reads_seen = 0;
          timed_drain = cur_count > 0;
          timed_drain_at = cycle + 11 + int'(cmt_masked) + cur_first;
          timed_release_at = cycle + 8 + store_beats(cmt_eew, cmt_vl, cmt_lmul, cmt_masked, cmt_addr[5:0]);
        end
        if (cur_group != 0) begin
          if (measure_count == MEASURE_MAX) begin
            fatal("too many measured stores");
          end
          measure_group[measure_count] = cur_group;
          measure_base[measure_count] = cmt_addr[55:6];
          measure_lines[measure_count] = cur_count;
          measure_drained[measure_count] = 0;
          measure_count++;
        end
      end
    end

    // vrf requests in commit order: mask register, then the active data registers
    if (vrf_req_valid === 1'b1) begin
      if (trace) begin
        $display("trace %0d vrf %0d", cycle, vrf_req_id);
      end
      if ($isunknown(vrf_req_id)) begin
        report("vrf_req_id unknown");
      end else if (reads_head == reads_tail) begin
        report($sformatf("vrf request of register %0d, but no read is due", vrf_req_id));
      end else begin
        if (vrf_req_id != reads[reads_head % READS_MAX]) begin
          report($sformatf("vrf request of register %0d, expected %0d", vrf_req_id, reads[reads_head % READS_MAX]));

          // skip a read that was left out, to avoid a report at every later request
          if (reads_tail - reads_head > 1 && vrf_req_id == reads[(reads_head + 1) % READS_MAX]) begin
            reads_head++;
          end
        end
        reads_head++;
        if (timed_active && timed_reads_seen < timed_reads) begin
          if (cycle != timed_commit + 2 + timed_reads_seen) begin
            report($sformatf("read %0d of a lone store in cycle %0d after its commit, expected %0d", timed_reads_seen,
                             cycle - timed_commit, 2 + timed_reads_seen));
          end
          timed_reads_seen++;
        end
      end
    end

    // freelist releases in commit order
    if (fl_valid === 1'b1) begin
      releases_seen++;
      if (release_index >= accepted_stores) begin
        report("fl_valid with no store left to release");
      end else begin
        expected = releases[release_index + 1];
        if ($isunknown({fl_vreg, fl_vreg_valid, fl_vmask_valid}) || fl_vreg != expected[55:0]
            || fl_vreg_valid != expected[63:56] || fl_vmask_valid != expected[71]
            || (expected[71] && fl_vmask != expected[70:64])) begin
          report($sformatf("release of store %0d: vreg %h valid %h vmask %h/%b, expected vreg %h valid %h vmask %h/%b",
                           release_index, fl_vreg, fl_vreg_valid, fl_vmask, fl_vmask_valid,
                           expected[55:0], expected[63:56], expected[70:64], expected[71]));
        end
        if (timed_active && release_index == timed_store && cycle != timed_release_at) begin
          report($sformatf("lone store released %0d cycles after its commit, expected %0d", cycle - timed_commit,
                           timed_release_at - timed_commit));
        end
        release_index++;
      end
    end

    // drain port
    if (hold_valid) begin
      if (drn_valid !== 1'b1 || drn_addr !== hold_addr || drn_data !== hold_data || drn_be !== hold_be
          || drn_par !== hold_par) begin
        report($sformatf("drain beat changed before drn_ready took it (line %h)", hold_addr));
      end
    end
    if (drn_valid === 1'b1) begin
      if ($isunknown({drn_addr, drn_be, drn_data, drn_par})) begin
        report("drain beat with unknown bits");
      end
      if (drn_be == 0) begin
        report($sformatf("line %h drained with no byte enabled", drn_addr));
      end
      if ((drn_data & ~byte_mask(drn_be)) != 0 || (drn_par & ~drn_be) != 0) begin
        report($sformatf("line %h: data or parity set on a disabled byte (be %h par %h)", drn_addr, drn_be, drn_par));
      end
      if (timed_active && timed_drain) begin
        timed_drain = 0;
        if (cycle != timed_drain_at) begin
          report($sformatf("lone store raised drn_valid %0d cycles after its commit, expected %0d", cycle - timed_commit,
                           timed_drain_at - timed_commit));
        end
      end
      if (latency_pending) begin
        latency_pending = 0;
        latency_count++;
        if (int'(cycle - latency_commit) > latency_worst) begin
          latency_worst = int'(cycle - latency_commit);
        end
        if (test == "latency") begin
          $display("latency %0d cycles: eew %0d lmul %0d vl %0d masked %b offset %0d", cycle - latency_commit,
                   latency_op[57:56], latency_op[70:69], latency_op[67:58], latency_op[68], latency_op[5:0]);
        end
      end
      if (drn_ready) begin
        accept_line();
      end
    end
    hold_valid = drn_valid === 1'b1 && !drn_ready;
    hold_addr = drn_addr;
    hold_data = drn_data;
    hold_be = drn_be;
    hold_par = drn_par;
  endtask

  always @(negedge core_clk) begin
    core_monitor();
  end

  // core-domain stimulus, a fifth of a cycle after the edge
  function automatic logic pattern(input int mode, input int a, input int phase, input logic last);
    case (mode)
      ALWAYS: return 1;
      TOGGLE: return !last;
      PERCENT: return (drive_random() % 100) < 64'(a);
      PERIOD: return (cycle % a) == 0;
      BURST: return phase < a;
      default: return 0;
    endcase
  endfunction

  function automatic int next_phase(input int a, input int b, input int phase);
    return (phase + 1) % ((a + b) > 0 ? (a + b) : 1);
  endfunction

  always @(posedge core_clk) begin
    #(skew_ns);
    axi_aclken = ~axi_clk;

    // drn_ready may follow drn_valid of the same cycle
    if (ready_mode == AFTER_VALID) begin
      if (!ready_seen && drn_valid === 1'b1) begin
        ready_seen = 1;
        ready_phase = 0;
      end
    end
    if (ready_mode == AFTER_RISE && drn_valid === 1'b1 && !valid_before) begin
      ready_hold = ready_a;
    end
    valid_before = drn_valid === 1'b1;
    if (rsp_valid_2) begin
      vrf_rsp_data = vrf[rsp_id_2 + 1];
    end else if (junk) begin
      for (int i = 0; i < 9; i++) begin
        vrf_rsp_data[64*i +: 64] = drive_random();
      end
    end
    if (ready_mode == AFTER_VALID) begin
      drn_ready = ready_seen && ready_phase < ready_a;
    end else if (ready_mode == AFTER_RISE) begin
      drn_ready = ready_hold == 0;
      ready_hold = (ready_hold > 0) ? ready_hold - 1 : 0;
    end else begin
      drn_ready = pattern(ready_mode, ready_a, ready_phase, drn_ready);
    end
    ready_phase = next_phase(ready_a, ready_b, ready_phase);
    lrb_in_valid = pattern(lrb_mode, lrb_a, lrb_phase, lrb_in_valid);
    lrb_phase = next_phase(lrb_a, lrb_b, lrb_phase);
    if (lrb_in_valid || junk) begin
      for (int i = 0; i < 10; i++) begin
        lrb_in_data[60*i +: 60] = drive_random();
      end
    end
  end

  // core cycles of the script
  task automatic cycle_begin();
    @(posedge core_clk);
    #(skew_ns);
    if (release_core) begin
      core_rst_n = 1;
      release_core = 0;
    end
  endtask

  task automatic cycle_end();
    @(negedge core_clk);
  endtask

  task automatic commit_idle();
    cmt_valid = 0;
    cur_lone = 0;
    cur_latency = 0;
    cur_count = 0;
    cur_group = 0;
    cur_timed = 0;
    if (junk) begin
      {cmt_addr, cmt_eew, cmt_vl, cmt_masked, cmt_lmul} = 71'(script_random());
      cmt_vreg = 56'(script_random());
      cmt_vmask = 7'(script_random());
      cmt_fence = script_random() % 2 == 0;
      cmt_next_page = script_random() % 2 == 0;
    end
  endtask

  task automatic idle_cycle();
    cycle_begin();
    commit_idle();
    cycle_end();
  endtask

  task automatic do_commit(input logic [7:0] flags, input logic [159:0] payload);
    int tries;
    tries = 0;
    do begin
      cycle_begin();
      cur_lone = flags[0];
      cur_latency = flags[1];
      cur_count = int'(payload[143:136]);
      cur_group = int'(payload[151:144]);
      cur_op = ops[op_index];
      cur_timed = flags[2];
      cur_first = int'(payload[159:152]);
      cmt_valid = 1;
      cmt_addr = payload[55:0];
      cmt_eew = payload[57:56];
      cmt_vl = payload[67:58];
      cmt_masked = payload[68];
      cmt_lmul = payload[70:69];
      cmt_vreg = payload[126:71];
      cmt_vmask = payload[133:127];
      cmt_fence = payload[134];
      cmt_next_page = payload[135];
      cycle_end();
      tries++;
      if (tries > WAIT_LIMIT) begin
        fatal("cmt_ready stayed low");
      end
    end while (!(cmt_ready === 1'b1 && core_rst_n));
  endtask

  task automatic wait_empty(input int extra);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    idle_cycle();
    while (quiet < 3) begin
      if (cmt_empty === 1'b1 && drn_valid !== 1'b1 && cycle - last_commit_cycle >= 3) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      idle_cycle();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fatal($sformatf("cmt_empty did not rise (%0d stores accepted, %0d released)", accepted_stores, release_index));
      end
    end
    repeat (extra) idle_cycle();
    if (exact_active && exact_remaining != 0) begin
      report($sformatf("lone store drained %0d lines fewer than expected", exact_remaining));
    end
    exact_active = 0;
    exact_remaining = 0;
    timed_active = 0;
    end_segment();
    if (latency_pending) begin
      report("lone store never raised drn_valid");
      latency_pending = 0;
    end
    if (release_index != accepted_stores) begin
      report($sformatf("%0d stores accepted, %0d released", accepted_stores, release_index));
    end
    if (reads_head != reads_tail) begin
      report($sformatf("%0d vrf reads never requested", reads_tail - reads_head));
      reads_head = reads_tail;
    end
  endtask

  task automatic core_reset(input int cycles);
    cycle_begin();
    core_rst_n = 0;
    commit_idle();
    cycle_end();

    // a beat offered during reset must not be taken
    for (int i = 1; i < cycles; i++) begin
      cycle_begin();
      commit_idle();
      cmt_valid = 1;
      cmt_fence = 0;
      cmt_next_page = 0;
      cycle_end();
    end
    release_core = 1;
  endtask

  // axi master on axi_clk
  task automatic axi_begin();
    @(posedge axi_clk);
    #(skew_ns);
  endtask

  task automatic axi_end();
    @(negedge axi_clk);
    @(negedge core_clk);
  endtask

  task automatic axi_idle();
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    if (junk) begin
      axi_awaddr = 12'(script_random());
      axi_araddr = 12'(script_random());
      axi_wdata = 32'(script_random());
      axi_wstrb = 4'(script_random());
    end
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int delay, input logic w_first, input int b_delay);
    logic aw_done;
    logic w_done;
    int n;
    aw_done = 0;
    w_done = 0;
    n = 0;
    axi_busy = 1;
    while (!(aw_done && w_done)) begin
      axi_begin();
      axi_idle();
      axi_bready = 0;
      axi_awvalid = !aw_done && n >= (w_first ? delay : 0);
      axi_wvalid = !w_done && n >= (w_first ? 0 : delay);
      if (axi_awvalid) begin
        axi_awaddr = addr;
      end
      if (axi_wvalid) begin
        axi_wdata = data;
        axi_wstrb = strobe;
      end
      axi_end();
      if (axi_bvalid === 1'b1) begin
        report("axi_bvalid before the write's address and data were taken");
      end
      aw_done = aw_done || (axi_awvalid && axi_awready === 1'b1);
      w_done = w_done || (axi_wvalid && axi_wready === 1'b1);
      n++;
      if (n > 200) begin
        fatal($sformatf("axi write to %h not taken (awready %b wready %b)", addr, axi_awready, axi_wready));
      end
    end
    n = 0;
    do begin
      axi_begin();
      axi_idle();
      axi_bready = n >= b_delay;
      axi_end();
      n++;
      if (n > 200) begin
        fatal($sformatf("no write response for %h", addr));
      end
    end while (!(axi_bvalid === 1'b1 && axi_bready));
    if (axi_bresp !== 2'b00) begin
      report($sformatf("write to %h answered %b", addr, axi_bresp));
    end
    axi_busy = 0;
  endtask

  task automatic axi_read(input logic [11:0] addr, input int r_delay, output logic [31:0] data);
    int n;
    n = 0;
    axi_busy = 1;
    do begin
      axi_begin();
      axi_idle();
      axi_rready = 0;
      axi_arvalid = 1;
      axi_araddr = addr;
      axi_end();
      if (axi_rvalid === 1'b1) begin
        report("axi_rvalid before the read address was taken");
      end
      n++;
      if (n > 200) begin
        fatal($sformatf("axi read of %h not taken", addr));
      end
    end while (axi_arready !== 1'b1);
    n = 0;
    do begin
      axi_begin();
      axi_idle();
      axi_rready = n >= r_delay;
      axi_end();
      n++;
      if (n > 200) begin
        fatal($sformatf("no read data for %h", addr));
      end
    end while (!(axi_rvalid === 1'b1 && axi_rready));
    data = axi_rdata;
    if (axi_rresp !== 2'b00) begin
      report($sformatf("read of %h answered %b", addr, axi_rresp));
    end
    if ($isunknown(axi_rdata)) begin
      report($sformatf("read of %h returned unknown bits %h", addr, axi_rdata));
    end
    axi_busy = 0;
  endtask

  // one read and one write of a register offered in one cycle
  task automatic axi_read_write(input logic [11:0] addr, input logic [31:0] data, input logic [31:0] expected,
                                input logic [31:0] mask);
    int n;
    int ar_at;
    int aw_at;
    int w_at;
    logic b_done;
    logic r_done;
    logic [31:0] value;
    ar_at = -1;
    aw_at = -1;
    w_at = -1;
    b_done = 0;
    r_done = 0;
    n = 0;
    axi_busy = 1;
    while (ar_at < 0 || aw_at < 0 || w_at < 0 || !b_done || !r_done) begin
      axi_begin();
      axi_idle();
      axi_arvalid = ar_at < 0;
      axi_araddr = addr;
      axi_awvalid = aw_at < 0;
      axi_awaddr = addr;
      axi_wvalid = w_at < 0;
      axi_wdata = data;
      axi_wstrb = 4'hF;
      axi_rready = 1;
      axi_bready = 1;
      axi_end();
      if (axi_arvalid && axi_arready === 1'b1) ar_at = n;
      if (axi_awvalid && axi_awready === 1'b1) aw_at = n;
      if (axi_wvalid && axi_wready === 1'b1) w_at = n;
      if (axi_rvalid === 1'b1) begin
        r_done = 1;
        value = axi_rdata;
      end
      if (axi_bvalid === 1'b1) begin
        b_done = 1;
      end
      n++;
      if (n > 200) begin
        fatal($sformatf("read and write of %h did not complete", addr));
      end
    end
    if (ar_at != aw_at || ar_at != w_at) begin
      report($sformatf("read and write of %h offered together were taken in axi cycles %0d, %0d and %0d, not in one",
                       addr, ar_at, aw_at, w_at));
    end else if ((value & mask) != expected) begin
      report($sformatf("read of %h in the cycle of its write returned %h, expected the old value %h", addr, value, expected));
    end
    axi_busy = 0;
  endtask

  // one axi cycle of the pair tasks, with the handshakes that the next edge makes
  task automatic pair_cycle(input logic aw_offer, input logic [11:0] addr, input logic w_offer,
                            input logic [31:0] data, input logic b_ready, output logic aw_taken,
                            output logic w_taken, output logic b_taken);
    axi_begin();
    axi_idle();
    axi_awvalid = aw_offer;
    axi_wvalid = w_offer;
    axi_bready = b_ready;
    if (aw_offer) begin
      axi_awaddr = addr;
    end
    if (w_offer) begin
      axi_wdata = data;
      axi_wstrb = 4'hF;
    end
    axi_end();
    aw_taken = aw_offer && axi_awready === 1'b1;
    w_taken = w_offer && axi_wready === 1'b1;
    b_taken = b_ready && axi_bvalid === 1'b1;
  endtask

  // a second write offered while the first one's address (or data) is held alone, in the cycle that
  // completes the first, while its B response is held back and in the cycle B is accepted
  task automatic axi_write_pair(input logic [11:0] first_addr, input logic [31:0] first_data,
                                input logic [11:0] second_addr, input logic [31:0] second_data,
                                input logic data_first, input int hold);
    logic [11:0] addrs [2];
    logic [31:0] datas [2];
    logic [1:0] aw_done;
    logic [1:0] w_done;
    logic aw_taken;
    logic w_taken;
    logic b_taken;
    logic aw_offer;
    logic w_offer;
    int aw_index;
    int w_index;
    int phase;
    int n;
    string held;
    string channel;
    string moment;
    addrs[0] = first_addr;
    addrs[1] = second_addr;
    datas[0] = first_data;
    datas[1] = second_data;
    aw_done = 0;
    w_done = 0;
    held = data_first ? "data" : "address";
    axi_busy = 1;

    // phases: 0 the first write on its leading channel alone, 1 the second write offered there for hold
    // cycles, 2 both channels until the first write is complete, 3 its B held back for hold cycles,
    // 4 B accepted, 5 the rest of the second write
    phase = 0;
    n = 0;
    while (phase < 6) begin
      aw_index = aw_done[0] ? 1 : 0;
      w_index = w_done[0] ? 1 : 0;
      aw_offer = !aw_done[aw_index] && (phase >= 2 || !data_first);
      w_offer = !w_done[w_index] && (phase >= 2 || data_first);
      pair_cycle(aw_offer, addrs[aw_index], w_offer, datas[w_index], phase == 4, aw_taken, w_taken, b_taken);
      if ((aw_taken && aw_index == 1 || w_taken && w_index == 1) && phase < 5) begin
        channel = aw_taken && aw_index == 1 ? "address" : "data";
        case (phase)
          1: moment = {"while the first write's ", held, " was held alone"};
          2: moment = "in the cycle that completed the first write";
          3: moment = "while the first write's B response was held back";
          default: moment = "in the cycle the first write's B response was accepted";
        endcase
        report($sformatf("second write's %s taken %s", channel, moment));
      end
      if ((phase < 3 || phase == 5) && axi_bvalid === 1'b1) begin
        report($sformatf("axi_bvalid in phase %0d of a write pair, with no write complete", phase));
      end
      if ((phase == 3 || phase == 4) && axi_bvalid !== 1'b1) begin
        report("the first write's B response dropped before it was accepted");
      end
      aw_done[aw_index] = aw_done[aw_index] || aw_taken;
      w_done[w_index] = w_done[w_index] || w_taken;
      n++;
      case (phase)
        0: if (data_first ? w_done[0] : aw_done[0]) begin
          phase = hold > 0 ? 1 : 2;
          n = 0;
        end
        1: if (n >= hold) begin
          phase = 2;
        end
        2: if (aw_done[0] && w_done[0]) begin
          phase = hold > 0 ? 3 : 4;
          n = 0;
        end
        3: if (n >= hold) begin
          phase = 4;
        end
        4: if (b_taken) begin
          phase = 5;
        end
        default: if (aw_done[1] && w_done[1]) begin
          phase = 6;
        end
      endcase
      if (n > 200) begin
        fatal($sformatf("axi writes to %h and %h stopped in phase %0d (awready %b wready %b bvalid %b)", first_addr,
                        second_addr, phase, axi_awready, axi_wready, axi_bvalid));
      end
    end

    // B response of the second write
    n = 0;
    do begin
      pair_cycle(0, 0, 0, 0, n >= hold, aw_taken, w_taken, b_taken);
      n++;
      if (n > 200) begin
        fatal($sformatf("no write response for %h", second_addr));
      end
    end while (!b_taken);
    axi_busy = 0;
  endtask

  // a second read address offered while the first read's R response is held back and in the cycle
  // it is accepted, then taken once R has been accepted
  task automatic axi_read_pair(input logic [11:0] first_addr, input logic [31:0] first_value,
                               input logic [11:0] second_addr, input logic [31:0] second_value,
                               input int hold);
    logic second_taken;
    logic r_taken;
    int n;
    axi_busy = 1;
    n = 0;
    do begin
      axi_begin();
      axi_idle();
      axi_rready = 0;
      axi_arvalid = 1;
      axi_araddr = first_addr;
      axi_end();
      if (axi_rvalid === 1'b1) begin
        report("axi_rvalid before the first read address was taken");
      end
      n++;
      if (n > 200) begin
        fatal($sformatf("axi read of %h not taken", first_addr));
      end
    end while (axi_arready !== 1'b1);

    // R held back for hold cycles, then accepted, with the second address offered throughout
    second_taken = 0;
    n = 0;
    do begin
      axi_begin();
      axi_idle();
      axi_rready = n >= hold;
      axi_arvalid = !second_taken;
      axi_araddr = second_addr;
      axi_end();
      if (axi_arvalid && axi_arready === 1'b1) begin
        second_taken = 1;
        if (axi_rready) begin
          report($sformatf("second read address %h taken in the cycle the first read's R response was accepted",
                           second_addr));
        end else begin
          report($sformatf("second read address %h taken while the first read's R response was held back",
                           second_addr));
        end
      end
      if (axi_rvalid !== 1'b1) begin
        report($sformatf("read of %h: R response dropped before it was accepted", first_addr));
      end else if (axi_rdata !== first_value) begin
        report($sformatf("read of %h returned %h, expected %h", first_addr, axi_rdata, first_value));
      end
      r_taken = axi_rready && axi_rvalid === 1'b1;
      n++;
      if (n > 200) begin
        fatal($sformatf("no read data for %h", first_addr));
      end
    end while (!r_taken);

    // the second read, its address still offered
    n = 0;
    while (!second_taken) begin
      axi_begin();
      axi_idle();
      axi_rready = 0;
      axi_arvalid = 1;
      axi_araddr = second_addr;
      axi_end();
      if (axi_rvalid === 1'b1) begin
        report("axi_rvalid before the second read address was taken");
      end
      second_taken = axi_arready === 1'b1;
      n++;
      if (n > 200) begin
        fatal($sformatf("axi read of %h not taken", second_addr));
      end
    end
    n = 0;
    do begin
      axi_begin();
      axi_idle();
      axi_rready = n >= hold;
      axi_end();
      r_taken = axi_rready && axi_rvalid === 1'b1;
      if (r_taken && axi_rdata !== second_value) begin
        report($sformatf("read of %h returned %h, expected %h", second_addr, axi_rdata, second_value));
      end
      n++;
      if (n > 200) begin
        fatal($sformatf("no read data for %h", second_addr));
      end
    end while (!r_taken);
    axi_busy = 0;
  endtask

  task automatic axi_reset(input int cycles);
    logic [31:0] value;
    int n;

    // leave a read outstanding
    axi_busy = 1;
    n = 0;
    do begin
      axi_begin();
      axi_idle();
      axi_rready = 0;
      axi_arvalid = 1;
      axi_araddr = ADDR_ECC_CORR;
      axi_end();
      n++;
      if (n > 200) begin
        fatal("axi read before the reset not taken");
      end
    end while (axi_arready !== 1'b1);
    axi_begin();
    axi_idle();
    axi_rst_n = 0;
    axi_rready = 0;
    axi_bready = 0;
    axi_end();
    for (int i = 1; i < cycles; i++) begin
      axi_begin();
      axi_idle();
      axi_end();
      if (axi_awready !== 0 || axi_wready !== 0 || axi_arready !== 0 || axi_bvalid !== 0 || axi_rvalid !== 0
          || axi_irq !== 0) begin
        report($sformatf("in axi reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                         axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_irq));
      end
    end

    // read in the first cycle after the reset
    axi_begin();
    axi_rst_n = 1;
    axi_arvalid = 1;
    axi_araddr = ADDR_CTRL;
    axi_rready = 1;
    axi_end();
    n = 0;
    while (axi_arready !== 1'b1) begin
      axi_begin();
      axi_end();
      n++;
      if (n > 200) begin
        fatal("axi read after the reset not taken");
      end
    end
    n = 0;
    do begin
      axi_begin();
      axi_arvalid = 0;
      axi_end();
      n++;
      if (n > 200) begin
        fatal("no read data after the axi reset");
      end
    end while (axi_rvalid !== 1'b1);
    value = axi_rdata;
    if (value !== 32'h4) begin
      report($sformatf("CTRL read after axi reset returned %h, expected 4", value));
    end
    axi_busy = 0;
  endtask

  // axi port checks just after each axi edge, apart from the master's own sampling
  always @(posedge axi_clk) begin
    #(skew_ns / 2.0);
    if (axi_checks_on && axi_rst_n === 1'b1) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_irq})) begin
        report($sformatf("unknown axi output: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                         axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_irq));
      end
      if (!axi_busy && (axi_bvalid === 1'b1 || axi_rvalid === 1'b1)) begin
        report($sformatf("axi response with nothing outstanding: bvalid %b rvalid %b", axi_bvalid, axi_rvalid));
      end
    end
  end

  // jtag host, changing tms and tdi on the falling edge of jtag_tck
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    if (!tck_run) begin
      fatal("tap access with jtag_tck stopped");
    end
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
    logic [3:0] captured;
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    if (captured !== 4'b0101) begin
      report($sformatf("Capture-IR shifted out %b, expected 0101", captured));
    end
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
    tap_update_cycle = cycle;
    tap_step(0, 0, tdo);
    if ($isunknown(captured)) begin
      report($sformatf("tdo unknown in a %0d-bit shift: %b", length, captured));
    end
  endtask

  task automatic tap_idcode(input logic load);
    logic [31:0] value;
    if (load) begin
      tap_ir(IR_IDCODE);
    end
    tap_dr(32, 32'(script_random()), value);
    if (value !== IDCODE) begin
      report($sformatf("IDCODE read %h, expected %h", value, IDCODE));
    end
  endtask

  task automatic tap_bypass();
    logic [31:0] pattern_in;
    logic [31:0] value;
    for (int code = 0; code < 2; code++) begin
      tap_ir(code == 0 ? IR_BYPASS : 4'b0110);
      pattern_in = 32'(script_random());
      tap_dr(12, pattern_in, value);
      if (value[11:0] !== {pattern_in[10:0], 1'b0}) begin
        report($sformatf("bypass with instruction %0d shifted %h in and %h out", code, pattern_in[11:0], value[11:0]));
      end
    end
  endtask

  // scans through the pause states, and a capture left without a shift
  task automatic tap_pause();
    logic tdo;
    logic [3:0] captured;
    logic [31:0] value;
    logic [31:0] pattern_in;
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, IR_IDCODE[0], captured[0]);
    tap_step(1, IR_IDCODE[1], captured[1]);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, IR_IDCODE[2], captured[2]);
    tap_step(1, IR_IDCODE[3], captured[3]);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    if (captured !== 4'b0101) begin
      report($sformatf("Capture-IR shifted out %b through Pause-IR, expected 0101", captured));
    end

    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    value = 0;
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 15 || i == 31, 0, tdo);
      value[i] = tdo;
      if (i == 15) begin
        tap_step(0, 0, tdo);
        tap_step(0, 0, tdo);
        tap_step(1, 0, tdo);
        tap_step(0, 0, tdo);
      end
    end
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    if (value !== IDCODE) begin
      report($sformatf("IDCODE read through Pause-DR %h, expected %h", value, IDCODE));
    end

    // Update-IR without a shift loads the captured 0101, an unused code
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    pattern_in = 32'(script_random());
    tap_dr(12, pattern_in, value);
    if (value[11:0] !== {pattern_in[10:0], 1'b0}) begin
      report($sformatf("instruction 0101 shifted %h in and %h out, expected bypass", pattern_in[11:0], value[11:0]));
    end
  endtask

  task automatic tap_status(output logic [15:0] status);
    logic [31:0] value;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(16, 0, value);
    status = value[15:0];
  endtask

  task automatic tap_bist_start();
    logic [31:0] value;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 1, value);
  endtask

  task automatic jtag_reset(input int cycles);
    logic tdo;

    // reset in the middle of a shift
    tap_ir(IR_BYPASS);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 1, tdo);
    tap_step(0, 0, tdo);
    @(negedge jtag_tck);
    jtag_trst_n = 0;
    jtag_tms = 0;
    repeat (cycles) @(negedge jtag_tck);
    jtag_trst_n = 1;

    // the access starts in the first tck cycle, idle until the synchronized reset has left
    tap_idle(3);
    tap_idcode(0);
  endtask

  task automatic bist_run(input int slot, input logic [7:0] flags);
    logic [31:0] value;
    logic [15:0] status;
    logic running_seen;
    int unsigned started;
    int unsigned done_at;
    int polls;
    tap_bist_start();
    started = tap_update_cycle;
    if (flags[2]) begin
      repeat (100) idle_cycle();
      core_reset(4);
      repeat (20) idle_cycle();
      axi_read(ADDR_STATUS, 0, value);
      if (value[3:1] !== 3'b000) begin
        report($sformatf("STATUS %h after a core reset in bist, expected bist idle", value));
      end
      return;
    end
    done_at = 0;
    running_seen = 0;
    fork
      begin
        if (flags[0]) begin
          tap_dr(1, 1, value);
        end
        if (flags[1]) begin
          @(negedge jtag_tck);
          jtag_trst_n = 0;
          jtag_tms = 0;
          repeat (3) @(negedge jtag_tck);
          jtag_trst_n = 1;
          tap_idle(3);
          tap_idcode(0);
        end
      end
      begin
        polls = 0;
        while (done_at == 0) begin
          axi_read(ADDR_STATUS, 0, value);
          running_seen = running_seen || value[1];
          if (value[2]) begin
            done_at = cycle;
            if (value[3] !== 1'b0 || value[1] !== 1'b0) begin
              report($sformatf("STATUS %h at the end of bist, expected done without fail", value));
            end
          end
          polls++;
          if (polls > 3000) begin
            fatal("bist did not finish");
          end
        end
      end
    join
    if (!running_seen) begin
      report("STATUS never showed bist running");
    end
    bist_cycles[slot] = done_at - started;
    $display("bist %0d: done %0d cycles after Update-DR", slot, bist_cycles[slot]);
    tap_status(status);
    if (status !== 16'h0002) begin
      report($sformatf("MBIST_STATUS %h after bist, expected done with no fail flag", status));
    end
  endtask

  // final comparison with the expected image
  task automatic check_image();
    int slot;
    int compared;
    logic [703:0] entry;
    logic [63:0] expect_par;
    compared = 0;
    for (int i = 1; i <= int'(image[0]); i++) begin
      entry = image[i];
      expect_par = (byte_parity(entry[511:0]) ^ entry[639:576]) & entry[575:512];
      slot = shadow_find(entry[689:640], 0);
      if (slot < 0) begin
        report($sformatf("line %h never drained (be %h)", entry[689:640], entry[575:512]));
      end else begin
        shadow_seen[slot] = 1;
        compared++;
        if (shadow_be[slot] != entry[575:512]) begin
          report($sformatf("line %h: bytes written %h, expected %h", entry[689:640], shadow_be[slot], entry[575:512]));
        end else if (shadow_data[slot] != entry[511:0]) begin
          report($sformatf("line %h: data differs from the model", entry[689:640]));
        end else if (shadow_par[slot] != expect_par) begin
          report($sformatf("line %h: parity %h, expected %h (poisoned %h, seen %h)", entry[689:640], shadow_par[slot],
                           expect_par, entry[639:576], (shadow_par[slot] ^ byte_parity(shadow_data[slot])) & entry[575:512]));
        end
      end
    end
    for (int i = 0; i < HASH_SIZE; i++) begin
      if (shadow_used[i] && !shadow_seen[i]) begin
        report($sformatf("line %h drained (be %h), but no store wrote it", shadow_addr[i], shadow_be[i]));
      end
    end
    $display("image: %0d lines compared", compared);
  endtask

  task automatic report_throughput();
    int index [0:MEASURE_MAX-1];
    int count;
    int first;
    real spacing;
    string name;
    for (int group = 1; group <= 2; group++) begin
      count = 0;
      for (int k = 0; k < measure_count; k++) begin
        if (measure_group[k] == group) begin
          if (measure_drained[k] != measure_lines[k]) begin
            report($sformatf("measured store %0d drained %0d of %0d lines", k, measure_drained[k], measure_lines[k]));
          end
          index[count] = k;
          count++;
        end
      end
      if (count < 8) begin
        continue;
      end

      // steady state: the first quarter is left out
      first = count / 4;
      spacing = real'(measure_first[index[count - 1]] - measure_first[index[first]]) / real'(count - 1 - first);
      name = group == 1 ? "aligned" : "unaligned";
      if (test == "throughput") begin
        $display("FIGURE %s_lmul8_cycles %0.2f", name, spacing);
      end else begin
        $display("%s stores: %0.2f cycles apart", name, spacing);
      end
    end
  endtask

  task automatic sweep_check(input int count);
    string values;
    logic bad;
    values = "";
    bad = count > recorded_count || count < 2;
    for (int i = recorded_count - count; i < recorded_count && !bad; i++) begin
      values = {values, $sformatf(" %0d", recorded[i])};
      if (recorded[i] > 1 || recorded[i] < 0 || (i > recorded_count - count && recorded[i] > recorded[i - 1])) begin
        bad = 1;
      end
    end
    if (!bad && (recorded[recorded_count - count] != 1 || recorded[recorded_count - 1] != 0)) begin
      bad = 1;
    end
    if (bad) begin
      report($sformatf("sweep read%s, expected ones, then zeros", values));
    end
  endtask

  task automatic finish_checks();
    check_image();
    if (release_index != accepted_stores) begin
      report($sformatf("%0d stores accepted, %0d released", accepted_stores, release_index));
    end
    report_throughput();
    if (test == "latency") begin
      $display("FIGURE commit_to_drain_cycles %0d", latency_worst);
    end else if (latency_count > 0) begin
      $display("lone stores: worst commit to drain %0d cycles", latency_worst);
    end
  endtask

  // script
  task automatic load_files();
    string folder;
    folder = {"tests/cases/", test, "/"};
    ops[0] = '1;
    image[0] = '1;
    lines[0] = '1;
    releases[0] = '1;
    vrf[0] = '1;
    $readmemh({folder, "ops.hex"}, ops);
    $readmemh({folder, "image.hex"}, image);
    $readmemh({folder, "lines.hex"}, lines);
    $readmemh({folder, "release.hex"}, releases);
    $readmemh("tests/cases/vrf.hex", vrf);
    if (&ops[0] || &image[0] || &lines[0] || &releases[0] || vrf[0] != 128) begin
      fatal($sformatf("case files of %s missing", test));
    end
    if (ops[0] > OPS_MAX || image[0] > IMAGE_MAX || lines[0] > LINES_MAX || releases[0] > RELEASE_MAX) begin
      fatal("case file too long");
    end
  endtask

  task automatic execute(input logic [191:0] op);
    logic [7:0] code;
    logic [7:0] flags;
    logic [159:0] payload;
    logic [31:0] value;
    logic [15:0] status;
    int gap;
    code = op[191:184];
    gap = int'(op[183:168]);
    flags = op[167:160];
    payload = op[159:0];
    repeat (gap) idle_cycle();
    if (code != OP_COMMIT) begin
      idle_cycle();
    end
    case (code)
      OP_COMMIT: do_commit(flags, payload);
      OP_WAIT: repeat (int'(payload[31:0])) idle_cycle();
      OP_WAIT_EMPTY: wait_empty(int'(payload[31:0]));
      OP_INJECT: vrf[int'(payload[6:0]) + 1][payload[16:7]] ^= 1'b1;
      OP_INJECT_LANES: begin
        for (int lane = 0; lane < 8; lane++) begin
          vrf[int'(payload[6:0]) + 1][72 * lane + int'(payload[7 + 7 * lane +: 7])] ^= 1'b1;
        end
      end
      OP_READY: begin
        ready_mode = int'(payload[7:0]);
        ready_a = int'(payload[23:8]);
        ready_b = int'(payload[39:24]);
        ready_phase = 0;
        ready_seen = 0;
        ready_hold = 0;
      end
      OP_LRB: begin
        lrb_mode = int'(payload[7:0]);
        lrb_a = int'(payload[23:8]);
        lrb_b = int'(payload[39:24]);
        lrb_phase = 0;
      end
      OP_TEST_MODE: test_mode = payload[0];
      OP_TCK: tck_run = payload[0];
      OP_JUNK: junk = payload[0];
      OP_CORE_RESET: core_reset(int'(payload[15:0]));
      OP_AXI_RESET: axi_reset(int'(payload[15:0]));
      OP_JTAG_RESET: jtag_reset(int'(payload[15:0]));
      OP_AXI_WRITE: axi_write(payload[11:0], payload[43:12], payload[47:44], int'(payload[55:48]), flags[0],
                              int'(payload[63:56]));
      OP_AXI_READ: begin
        axi_read(payload[11:0], int'(payload[83:76]), value);
        if ((value & payload[75:44]) !== payload[43:12]) begin
          report($sformatf("read of %h returned %h, expected %h under mask %h", payload[11:0], value, payload[43:12],
                           payload[75:44]));
        end
        if (flags[0]) begin
          recorded[recorded_count % 64] = int'(value);
          recorded_count++;
        end
      end
      OP_AXI_RW: axi_read_write(payload[11:0], payload[43:12], payload[75:44], payload[107:76]);
      OP_AXI_WRITE_PAIR: axi_write_pair(payload[11:0], payload[43:12], payload[55:44], payload[87:56], flags[0],
                                        int'(payload[95:88]));
      OP_AXI_READ_PAIR: axi_read_pair(payload[11:0], payload[43:12], payload[55:44], payload[87:56],
                                      int'(payload[95:88]));
      OP_SWEEP_CHECK: sweep_check(int'(payload[7:0]));
      OP_SEGMENT: begin_segment(int'(payload[15:0]), payload[47:16], flags[0]);
      OP_IRQ_CHECK: begin
        repeat (4) begin
          axi_begin();
          axi_end();
        end
        if (axi_irq !== payload[0]) begin
          report($sformatf("axi_irq %b, expected %b", axi_irq, payload[0]));
        end
      end
      OP_TAP_IDCODE: tap_idcode(!flags[0]);
      OP_TAP_BYPASS: begin
        tap_bypass();
        tap_pause();
      end
      OP_TAP_BIST_START: tap_bist_start();
      OP_TAP_STATUS: begin
        tap_status(status);
        if ((status & payload[31:16]) !== payload[15:0]) begin
          report($sformatf("MBIST_STATUS %h, expected %h under mask %h", status, payload[15:0], payload[31:16]));
        end
      end
      OP_BIST_RUN: bist_run(int'(payload[2:0]), flags);
      OP_BIST_COMPARE: begin
        if (bist_cycles[payload[2:0]] > bist_cycles[payload[10:8]] + payload[31:16]
            || bist_cycles[payload[10:8]] > bist_cycles[payload[2:0]] + payload[31:16]) begin
          report($sformatf("bist took %0d cycles in run %0d and %0d in run %0d", bist_cycles[payload[2:0]],
                           payload[2:0], bist_cycles[payload[10:8]], payload[10:8]));
        end
      end
      OP_END: begin
        finish_checks();
        finish_run();
      end
      default: fatal($sformatf("unknown op %h", code));
    endcase
  endtask

  initial begin
    finished = 0;
    errors = 0;
    op_index = 0;
    checks_on = 0;
    rst_prev = 0;
    release_core = 0;
    accepted_stores = 0;
    release_index = 0;
    last_commit_cycle = 0;
    reads_head = 0;
    reads_tail = 0;
    cur_lone = 0;
    cur_latency = 0;
    cur_count = 0;
    cur_group = 0;
    cur_op = 0;
    cur_timed = 0;
    cur_first = 0;
    beat_taken = 0;
    timed_active = 0;
    timed_drain = 0;
    timed_store = 0;
    timed_reads = 0;
    timed_reads_seen = 0;
    timed_commit = 0;
    timed_drain_at = 0;
    timed_release_at = 0;
    exact_active = 0;
    exact_remaining = 0;
    lines_index = 0;
    latency_pending = 0;
    latency_commit = 0;
    latency_worst = 0;
    latency_count = 0;
    latency_op = 0;
    drained_lines = 0;
    releases_seen = 0;
    hold_valid = 0;
    measure_count = 0;
    measure_low = 0;
    ready_mode = ALWAYS;
    ready_a = 0;
    ready_b = 0;
    ready_phase = 0;
    lrb_mode = NEVER;
    lrb_a = 0;
    lrb_b = 0;
    lrb_phase = 0;
    ready_seen = 0;
    ready_hold = 0;
    valid_before = 0;
    segment_active = 0;
    segment_back_to_back = 0;
    segment_base = 1;
    segment_count = 0;
    segment_left = 0;
    segment_deadline = 0;
    segment_start = 0;
    segment_first = 0;
    segment_last = 0;
    junk = 1;
    rsp_valid_1 = 0;
    rsp_valid_2 = 0;
    rsp_id_1 = 0;
    rsp_id_2 = 0;
    ref_valid_1 = 0;
    ref_valid_2 = 0;
    ref_data_1 = 0;
    ref_data_2 = 0;
    ref_known = 0;
    axi_busy = 0;
    axi_checks_on = 0;
    recorded_count = 0;
    tap_update_cycle = 0;
    for (int i = 0; i < 8; i++) begin
      bist_cycles[i] = 0;
    end
    drive_seed = 64'h9E3779B97F4A7C15;
    script_seed = 64'hD1B54A32D192ED03;
    shadow_clear();

    core_rst_n = 0;
    cmt_valid = 0;
    cmt_addr = 0;
    cmt_eew = 0;
    cmt_vl = 0;
    cmt_masked = 0;
    cmt_lmul = 0;
    cmt_vreg = 0;
    cmt_vmask = 0;
    cmt_fence = 0;
    cmt_next_page = 0;
    vrf_rsp_data = 0;
    drn_ready = 0;
    lrb_in_valid = 0;
    lrb_in_data = 0;
    axi_aclken = 0;
    axi_rst_n = 0;
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_rready = 0;
    jtag_tms = 1;
    jtag_tdi = 0;
    jtag_trst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;

    test = "workload";
    void'($value$plusargs("test=%s", test));
    trace = $test$plusargs("trace");
    load_files();

    // every domain in reset, then out of it
    repeat (16) idle_cycle();
    axi_begin();
    axi_rst_n = 1;
    axi_end();
    axi_begin();
    axi_end();
    axi_checks_on = 1;
    release_core = 1;
    @(negedge jtag_tck);
    jtag_trst_n = 1;
    tap_idle(3);

    for (op_index = 1; op_index <= int'(ops[0]) && !finished; op_index++) begin
      execute(ops[op_index]);
    end
    fatal("the case has no end");
  end

endmodule
