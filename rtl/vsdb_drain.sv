module vsdb_drain
  import vsdb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,

  input  logic                   push_a_valid,
  input  logic [SLOT_W-1:0]      push_a_slot,
  input  logic [LINE_ADDR_W-1:0] push_a_addr,
  input  logic                   push_b_valid,
  input  logic [SLOT_W-1:0]      push_b_slot,
  input  logic [LINE_ADDR_W-1:0] push_b_addr,

  output logic                   dr_read,
  output logic [SLOT_W-1:0]      dr_slot,
  input  logic [LINE_BITS-1:0]   rd_data,
  input  logic [LINE_BYTES-1:0]  rd_be,
  input  logic [LINE_BYTES-1:0]  rd_par,

  output logic                   slot_free_valid,
  output logic [SLOT_W-1:0]      slot_free_slot,

  output logic                   drn_valid,
  input  logic                   drn_ready,
  output logic [LINE_ADDR_W-1:0] drn_addr,
  output logic [LINE_BITS-1:0]   drn_data,
  output logic [LINE_BYTES-1:0]  drn_be,
  output logic [LINE_BYTES-1:0]  drn_par,

  output logic                   drain_empty,
  output logic                   drain_active
);

  localparam int ENTRY_W = LINE_ADDR_W + SLOT_W;
  localparam int COUNT_W = SLOT_W + 1;
  localparam int PLACES = 3;

  typedef struct packed {
    logic [LINE_ADDR_W-1:0] addr;
    logic [LINE_BITS-1:0]   data;
    logic [LINE_BYTES-1:0]  be;
    logic [LINE_BYTES-1:0]  par;
  } line_t;

  logic                   push_a_valid_q;
  logic                   push_b_valid_q;
  logic [ENTRY_W-1:0]     push_a_entry_q;
  logic [ENTRY_W-1:0]     push_b_entry_q;

  logic [ENTRY_W-1:0]     fifo [SLOTS];
  logic [SLOTS-1:0]       head_select;
  logic [SLOT_W-1:0]      tail;
  logic [SLOT_W-1:0]      tail_b;
  logic [ENTRY_W-1:0]     even_entry;
  logic [ENTRY_W-1:0]     odd_entry;
  logic [SLOTS-1:0]       fifo_write;
  logic [COUNT_W-1:0]     fifo_count;
  logic [COUNT_W-1:0]     count_next;
  logic                   fifo_nonempty;
  logic [ENTRY_W-1:0]     head_entry;

  logic [1:0]             occupancy;
  logic [1:0]             occupancy_next;
  logic                   place_free;
  logic                   line_taken;

  logic                   rd_valid;
  logic [LINE_ADDR_W-1:0] rd_addr;
  logic [LINE_BITS-1:0]   byte_mask;
  line_t                  incoming;

  logic                   out_valid;
  line_t                  out_line;
  logic                   out_free;
  logic                   out_load;

  line_t                  skid [2];
  logic [1:0]             skid_count;
  logic                   skid_head;
  logic                   skid_tail;
  logic                   skid_nonempty;
  logic                   skid_push;
  logic                   skid_pop;

  // push register
  // pushes are registered before the fifo because the window decides them late in CB, and this
  // also holds a line back until two cycles after its push
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_a_valid_q <= 1'b0;
      push_b_valid_q <= 1'b0;
    end else begin
      push_a_valid_q <= push_a_valid;
      push_b_valid_q <= push_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push_a_valid) begin
      push_a_entry_q <= {push_a_addr, push_a_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (push_b_valid) begin
      push_b_entry_q <= {push_b_addr, push_b_slot};
    end
  end

  // closed-line fifo, port a ahead of port b
  // the two pushes of a cycle land in adjacent entries, so even and odd entries each share one
  // write word
  assign tail_b = tail + SLOT_W'(push_a_valid_q);

  assign even_entry = (push_a_valid_q && !tail[0]) ? push_a_entry_q : push_b_entry_q;
  assign odd_entry = (push_a_valid_q && tail[0]) ? push_a_entry_q : push_b_entry_q;

  always_comb begin
    for (int e = 0; e < SLOTS; e++) begin
      fifo_write[e] = (push_a_valid_q && tail == SLOT_W'(e)) || (push_b_valid_q && tail_b == SLOT_W'(e));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < SLOTS; e += 2) begin
      if (fifo_write[e]) begin
        fifo[e] <= even_entry;
      end
      if (fifo_write[e + 1]) begin
        fifo[e + 1] <= odd_entry;
      end
    end
  end

  assign count_next = fifo_count + COUNT_W'(push_a_valid_q) + COUNT_W'(push_b_valid_q) - COUNT_W'(dr_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select <= SLOTS'(1);
      tail <= '0;
      fifo_count <= '0;
      fifo_nonempty <= 1'b0;
    end else begin
      if (dr_read) begin
        head_select <= {head_select[SLOTS-2:0], head_select[SLOTS-1]};
      end
      tail <= tail_b + SLOT_W'(push_b_valid_q);
      fifo_count <= count_next;
      fifo_nonempty <= count_next != '0;
    end
  end

  // drain read
  // the head pointer is one-hot to keep the path to the macro read address short
  always_comb begin
    head_entry = '0;
    for (int e = 0; e < SLOTS; e++) begin
      head_entry = head_entry | (fifo[e] & {ENTRY_W{head_select[e]}});
    end
  end

  assign dr_read = fifo_nonempty & place_free;
  assign dr_slot = head_entry[SLOT_W-1:0];
  assign slot_free_valid = dr_read;
  assign slot_free_slot = dr_slot;

  // landing places
  // a line holds one of the three places from its read until it leaves the port, and a read waits
  // for a free place
  assign line_taken = out_valid & drn_ready;
  assign occupancy_next = occupancy + 2'(dr_read) - 2'(line_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      place_free <= 1'b1;
    end else begin
      occupancy <= occupancy_next;
      place_free <= occupancy_next != 2'(PLACES);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= dr_read;
    end
  end

  always_ff @(posedge clk) begin
    if (dr_read) begin
      rd_addr <= head_entry[ENTRY_W-1:SLOT_W];
    end
  end

  // read data, disabled bytes cleared
  always_comb begin
    for (int i = 0; i < LINE_BITS; i++) begin
      byte_mask[i] = rd_be[i / 8];
    end
  end

  assign incoming.addr = rd_addr;
  assign incoming.data = rd_data & byte_mask;
  assign incoming.be = rd_be;
  assign incoming.par = rd_par & rd_be;

  // output register and skid
  assign skid_nonempty = skid_count != '0;
  assign out_free = ~out_valid | drn_ready;
  assign out_load = out_free & (skid_nonempty | rd_valid);
  assign skid_pop = out_free & skid_nonempty;
  assign skid_push = rd_valid & (skid_nonempty | ~out_free);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_nonempty | rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_line <= skid_nonempty ? skid[skid_head] : incoming;
    end
  end

  // a line that lands behind a full output register is written at the skid tail, which is always
  // free then, so drn_ready moves only the tail pointer
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (rd_valid && out_valid && skid_tail == 1'(k)) begin
        skid[k] <= incoming;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      skid_head <= skid_head ^ skid_pop;
      skid_tail <= skid_tail ^ skid_push;
    end
  end

  assign drn_valid = out_valid;
  assign drn_addr = out_line.addr;
  assign drn_data = out_line.data;
  assign drn_be = out_line.be;
  assign drn_par = out_line.par;

  // status
  // drain_active covers held lines only, since every push arrives while the pipeline clock gate is
  // enabled. out_valid keeps the drain gate open after power-up, where it can start high with
  // every other term low, so that the first reset edge clears drn_valid.
  assign drain_empty = ~push_a_valid_q & ~push_b_valid_q & ~fifo_nonempty & (occupancy == '0);
  assign drain_active = ~rst_n | ~drain_empty | out_valid;

endmodule
