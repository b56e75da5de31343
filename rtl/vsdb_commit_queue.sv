module vsdb_commit_queue
  import vsdb_pkg::*;
(
  input  logic                            clk,
  input  logic                            free_clk,
  input  logic                            rst_n,
  input  logic                            port_rst_n,
  input  logic                            test_mode,
  input  logic                            scan_en,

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

  output logic                            head_valid,
  output commit_t                         head,
  input  logic                            head_take,

  output logic                            store_new,
  output logic                            queue_empty,
  output logic                            queue_active,

  input  logic                            bist_active,
  input  logic                            bist_ren,
  input  logic [5:0]                      bist_raddr,
  input  logic                            bist_wen,
  input  logic [5:0]                      bist_waddr,
  input  logic                            bist_wdata,
  output logic [QUEUE_W-1:0]              bist_rdata
);

  localparam int COUNT_W = QUEUE_IDX_W + 1;

  logic                   handshake;
  commit_t                input_entry;
  logic                   input_new;
  logic                   input_copy;
  commit_t                input_payload;

  logic [QUEUE_IDX_W-1:0] read_pointer;
  logic [QUEUE_IDX_W-1:0] write_pointer;
  logic [COUNT_W-1:0]     count;
  logic [COUNT_W-1:0]     count_next;
  logic [COUNT_W-1:0]     held;
  logic                   count_zero;
  logic                   output_valid;
  logic [QUEUE_W-1:0]     read_word;
  logic [QUEUE_W-1:0]     write_word;
  commit_t                output_entry;

  logic                   from_input;
  logic                   take_output;
  logic                   take_input;
  logic                   take_copy;
  logic                   read_enable;
  logic                   write_enable;
  logic                   ready_next;

  logic                   bist_queue_ren;
  logic                   bist_queue_wen;

  // input register
  assign handshake = cmt_valid & cmt_ready;

  assign input_entry.next_page = cmt_next_page;
  assign input_entry.fence = cmt_fence;
  assign input_entry.vmask = cmt_vmask;
  assign input_entry.vreg = cmt_vreg;
  assign input_entry.lmul = cmt_lmul;
  assign input_entry.masked = cmt_masked;
  assign input_entry.vl = cmt_vl;
  assign input_entry.eew = cmt_eew;
  assign input_entry.addr = cmt_addr;

  // The input register is on the free clock, so cmt_valid reaches no block gate enable. The
  // pipeline gate opens in the next cycle on input_new.
  always_ff @(posedge free_clk) begin
    if (handshake) begin
      input_payload <= input_entry;
    end
  end

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      input_new <= 1'b0;
    end else begin
      input_new <= handshake;
    end
  end

  // head selection
  // the macro output holds the oldest entry when valid, and an empty queue is bypassed from the
  // input register, as is an entry whose only other copy waits at the read pointer
  assign count_zero = count == '0;
  assign from_input = ~output_valid & ((input_new & count_zero) | input_copy);
  assign head_valid = output_valid | from_input;
  assign output_entry = commit_t'(read_word[COMMIT_W-1:0]);
  assign head = output_valid ? output_entry : input_payload;

  assign take_output = head_take & output_valid;
  assign take_input = head_take & from_input;
  assign take_copy = take_input & input_copy;

  // queue ports
  // a read always finds the count above zero and a write finds it below the depth, so the
  // two pointers differ whenever both ports are enabled
  assign write_enable = input_new & ~take_input;
  assign read_enable = ~count_zero & ~input_copy & (~output_valid | take_output);
  assign count_next = count + COUNT_W'(write_enable) - COUNT_W'(read_enable) - COUNT_W'(take_copy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      output_valid <= 1'b0;
      input_copy <= 1'b0;
    end else begin
      read_pointer <= read_pointer + QUEUE_IDX_W'(read_enable | take_copy);
      write_pointer <= write_pointer + QUEUE_IDX_W'(write_enable);
      count <= count_next;
      output_valid <= read_enable | (output_valid & ~take_output);
      input_copy <= ~handshake & ((write_enable & count_zero & ~output_valid) | (input_copy & ~take_input));
    end
  end

  // ready with margin
  // ready is a flop, so a commit can reach the macros two cycles after the count that allowed
  // it, and the count of held and waiting entries leaves room for that commit
  assign held = count + COUNT_W'(input_new);

  assign ready_next = handshake ? (held <= COUNT_W'(QUEUE_DEPTH - 2)) : (held <= COUNT_W'(QUEUE_DEPTH - 1));

  always_ff @(posedge free_clk) begin
    if (!port_rst_n) begin
      cmt_ready <= 1'b0;
    end else begin
      cmt_ready <= ready_next;
    end
  end

  // status
  assign store_new = input_new & ~input_payload.fence & ~input_payload.next_page;
  assign queue_active = input_new | input_copy | output_valid | ~count_zero;
  assign queue_empty = ~queue_active & ~handshake;

  // payload macros
  assign write_word = QUEUE_W'(input_payload);

  assign bist_queue_ren = bist_ren & ~bist_raddr[5];
  assign bist_queue_wen = bist_wen & ~bist_waddr[5];

  for (genvar m = 0; m < QUEUE_MACROS; m++) begin : g_macro
    vsdb_sram_32x46 u_sram (
      .clk         (clk),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .bist_active (bist_active),
      .ren         (read_enable),
      .raddr       (read_pointer),
      .rdata       (read_word[m*QUEUE_MACRO_W +: QUEUE_MACRO_W]),
      .wen         (write_enable),
      .waddr       (write_pointer),
      .wdata       (write_word[m*QUEUE_MACRO_W +: QUEUE_MACRO_W]),
      .wmask       ({QUEUE_MACRO_W{1'b1}}),
      .bist_ren    (bist_queue_ren),
      .bist_raddr  (bist_raddr[QUEUE_IDX_W-1:0]),
      .bist_wen    (bist_queue_wen),
      .bist_waddr  (bist_waddr[QUEUE_IDX_W-1:0]),
      .bist_wdata  ({QUEUE_MACRO_W{bist_wdata}})
    );
  end

  assign bist_rdata = read_word;

endmodule
