module vsdb_window
  import vsdb_pkg::*;
#(
  parameter int WINDOW_LINES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   cb_valid,
  input  logic [LINE_ADDR_W-1:0] cb_line_addr,
  input  logic [LINE_BYTES-1:0]  cb_be,
  // the close rule needs no store boundary, because every line of a store is written once
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   cb_store_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   cb_fence,
  input  logic                   cb_later,
  input  logic [3:0]             close_idle,

  output logic                   lw_write,
  output logic                   lw_alloc,
  output logic [SLOT_W-1:0]      lw_slot,

  output logic                   push_a_valid,
  output logic [SLOT_W-1:0]      push_a_slot,
  output logic [LINE_ADDR_W-1:0] push_a_addr,
  output logic                   push_b_valid,
  output logic [SLOT_W-1:0]      push_b_slot,
  output logic [LINE_ADDR_W-1:0] push_b_addr,

  input  logic                   slot_free_valid,
  input  logic [SLOT_W-1:0]      slot_free_slot,

  output logic [SLOT_W:0]        free_slots,
  output logic                   fence_busy,
  output logic                   window_empty
);

  localparam int PAIRS = WINDOW_LINES * (WINDOW_LINES - 1) / 2;
  localparam int GROUPS = SLOTS / 8;

  // bit of the write order that holds entries low < high
  function automatic int pair_index(input int low, input int high);
    return low * WINDOW_LINES - low * (low + 1) / 2 + high - low - 1;
  endfunction

  // lowest set bit of 64, as eight groups of eight to keep the encoder shallow
  function automatic logic [SLOT_W-1:0] lowest_slot(input logic [SLOTS-1:0] bits);
    logic [GROUPS-1:0] group_any;
    logic [2:0]        group_low [GROUPS];
    logic [2:0]        group;
    logic [2:0]        index;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_low[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (bits[8*g + b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
    group = 3'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    index = 3'd0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group == 3'(g)) begin
        index = group_low[g];
      end
    end
    return {group, index};
  endfunction

  // entries
  logic [WINDOW_LINES-1:0] entry_valid;
  logic [LINE_ADDR_W-1:0]  entry_tag [WINDOW_LINES];
  logic [LINE_BYTES-1:0]   entry_bytes [WINDOW_LINES];
  logic [SLOT_W-1:0]       entry_slot [WINDOW_LINES];
  logic [3:0]              entry_idle [WINDOW_LINES];
  logic [WINDOW_LINES-1:0] entry_fence;
  logic [PAIRS-1:0]        write_order;
  logic [WINDOW_LINES-1:0] older_than [WINDOW_LINES];

  // compare and merge
  logic [WINDOW_LINES-1:0] hit;
  logic                    hit_any;
  logic [LINE_BYTES-1:0]   merged [WINDOW_LINES];
  logic [WINDOW_LINES-1:0] merged_full;
  logic                    hit_full;
  logic [SLOT_W-1:0]       hit_slot;
  logic                    line_full;
  logic                    hit_close;
  logic                    miss_close;
  logic                    own_close;
  logic                    alloc_take;
  logic                    alloc_open;

  // close candidates
  logic [WINDOW_LINES-1:0] due;
  logic [WINDOW_LINES-1:0] first;
  logic [WINDOW_LINES-1:0] second;
  logic                    first_any;
  logic                    second_any;
  logic [WINDOW_LINES-1:0] oldest;
  logic [WINDOW_LINES-1:0] front;
  logic [SLOT_W-1:0]       front_slot;
  logic [SLOT_W-1:0]       second_slot;
  logic [LINE_ADDR_W-1:0]  front_tag;
  logic [LINE_ADDR_W-1:0]  second_tag;
  logic                    hit_first;
  logic [WINDOW_LINES-1:0] close_a;
  logic                    window_full;
  logic [WINDOW_LINES-1:0] free_entry;
  logic [WINDOW_LINES-1:0] target;
  logic                    evict;

  // entry update
  logic [WINDOW_LINES-1:0] allocate;
  logic [WINDOW_LINES-1:0] written;
  logic [WINDOW_LINES-1:0] closed;
  logic [WINDOW_LINES-1:0] valid_next;
  logic [3:0]              idle_load;

  // slots
  logic [SLOTS-1:0]        free_map;
  logic [SLOT_W-1:0]       alloc_slot;
  logic [SLOTS-1:0]        alloc_mask;
  logic [SLOTS-1:0]        freed_mask;
  logic [SLOTS-1:0]        free_rest;
  logic                    free_any;
  logic                    rest_any;
  logic [SLOT_W-1:0]       rest_slot;
  logic                    freed_below_alloc;
  logic                    freed_below_rest;
  logic                    take_freed;
  logic [SLOT_W-1:0]       alloc_slot_next;
  logic [SLOT_W:0]         count_up;
  logic [SLOT_W:0]         count_down;

  // write order as a matrix, older_than[i][j] when entry j was last written ahead of entry i
  always_comb begin
    for (int i = 0; i < WINDOW_LINES; i++) begin
      for (int j = 0; j < WINDOW_LINES; j++) begin
        if (j < i) begin
          older_than[i][j] = write_order[pair_index(j, i)];
        end else if (j > i) begin
          older_than[i][j] = ~write_order[pair_index(i, j)];
        end else begin
          older_than[i][j] = 1'b0;
        end
      end
    end
  end

  // tag compare and byte-valid merge
  always_comb begin
    for (int i = 0; i < WINDOW_LINES; i++) begin
      hit[i] = cb_valid & entry_valid[i] & (entry_tag[i] == cb_line_addr);
      merged[i] = entry_bytes[i] | cb_be;
      merged_full[i] = &merged[i];
    end
  end

  assign hit_any = |hit;
  assign hit_full = |(hit & merged_full);
  assign line_full = &cb_be;

  always_comb begin
    hit_slot = '0;
    for (int i = 0; i < WINDOW_LINES; i++) begin
      hit_slot = hit_slot | (entry_slot[i] & {SLOT_W{hit[i]}});
    end
  end

  // close with the own write
  assign hit_close = hit_full | ~cb_later;
  assign miss_close = line_full | ~cb_later;
  assign own_close = cb_valid & (hit_any ? hit_close : miss_close);
  assign alloc_take = cb_valid & ~hit_any;
  assign alloc_open = alloc_take & ~miss_close;

  // idle and fence closes, least recently written first
  // the two oldest due entries are found from flops alone, so the compare only picks between them
  always_comb begin
    for (int i = 0; i < WINDOW_LINES; i++) begin
      due[i] = entry_valid[i] & (entry_fence[i] | (entry_idle[i] == 4'd0));
    end
    for (int i = 0; i < WINDOW_LINES; i++) begin
      first[i] = due[i] & ~|(due & older_than[i]);
    end
    for (int i = 0; i < WINDOW_LINES; i++) begin
      second[i] = due[i] & ~first[i] & ~|(due & ~first & older_than[i]);
    end
    for (int i = 0; i < WINDOW_LINES; i++) begin
      oldest[i] = ~|older_than[i];
    end
  end

  assign first_any = |due;
  assign second_any = |second;

  // an eviction needs a full window with no entry due, so the oldest entry shares the
  // slot and tag select of the first due entry
  assign front = first_any ? first : oldest;

  always_comb begin
    front_slot = '0;
    second_slot = '0;
    front_tag = '0;
    second_tag = '0;
    for (int i = 0; i < WINDOW_LINES; i++) begin
      front_slot = front_slot | (entry_slot[i] & {SLOT_W{front[i]}});
      second_slot = second_slot | (entry_slot[i] & {SLOT_W{second[i]}});
      front_tag = front_tag | (entry_tag[i] & {LINE_ADDR_W{front[i]}});
      second_tag = second_tag | (entry_tag[i] & {LINE_ADDR_W{second[i]}});
    end
  end

  // port a skips the entry that the beat merges into
  assign hit_first = |(hit & first);
  assign close_a = hit_first ? second : first;
  assign push_a_valid = hit_first ? second_any : first_any;
  assign push_a_slot = hit_first ? second_slot : front_slot;
  assign push_a_addr = hit_first ? second_tag : front_tag;

  // entry for a new line
  // with every entry valid the line takes the entry that port a closes, else it evicts the oldest
  assign window_full = &entry_valid;

  always_comb begin
    for (int i = 0; i < WINDOW_LINES; i++) begin
      free_entry[i] = ~entry_valid[i];
      for (int j = 0; j < WINDOW_LINES; j++) begin
        if (j < i) begin
          free_entry[i] = free_entry[i] & entry_valid[j];
        end
      end
    end
  end

  assign target = window_full ? front : free_entry;

  assign evict = alloc_open & window_full & ~first_any;

  // port b: the own close or the eviction
  assign push_b_valid = own_close | evict;
  assign push_b_slot = evict ? front_slot : lw_slot;
  assign push_b_addr = evict ? front_tag : cb_line_addr;

  // line store write
  assign lw_write = cb_valid;
  assign lw_alloc = alloc_take;
  assign lw_slot = hit_any ? hit_slot : alloc_slot;

  // entry update
  // idle_load is the count of further cycles before the entry is due, and CLOSE_IDLE 0 acts as 1
  assign idle_load = (close_idle == 4'd0) ? 4'd0 : close_idle - 4'd1;

  always_comb begin
    for (int i = 0; i < WINDOW_LINES; i++) begin
      allocate[i] = target[i] & alloc_open;
      written[i] = hit[i] | allocate[i];
      closed[i] = (hit[i] & hit_close) | close_a[i] | (front[i] & evict);
      valid_next[i] = (entry_valid[i] & ~closed[i]) | allocate[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_LINES; i++) begin
      if (allocate[i]) begin
        entry_tag[i] <= cb_line_addr;
        entry_slot[i] <= alloc_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_LINES; i++) begin
      if (written[i]) begin
        entry_bytes[i] <= cb_be | (entry_bytes[i] & {LINE_BYTES{hit[i]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_LINES; i++) begin
      if (written[i]) begin
        entry_idle[i] <= idle_load;
      end else if (entry_idle[i] != 4'd0) begin
        entry_idle[i] <= entry_idle[i] - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_LINES; i++) begin
      if (allocate[i]) begin
        entry_fence[i] <= 1'b0;
      end else if (cb_fence) begin
        entry_fence[i] <= 1'b1;
      end
    end
  end

  // the entry written in this cycle becomes the most recent
  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_LINES; i++) begin
      for (int j = 0; j < WINDOW_LINES; j++) begin
        if (j > i && written[j]) begin
          write_order[pair_index(i, j)] <= 1'b1;
        end else if (j > i && written[i]) begin
          write_order[pair_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  // status to the sequencer and the clock gates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_busy <= 1'b0;
      window_empty <= 1'b1;
    end else begin
      fence_busy <= |(entry_valid & ~closed & (entry_fence | {WINDOW_LINES{cb_fence}}));
      window_empty <= ~|valid_next;
    end
  end

  // slot free map
  // the lowest free slot is held in alloc_slot a cycle ahead, so a slot freed by the drain can
  // be taken from the next cycle on
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      alloc_mask[s] = alloc_slot == SLOT_W'(s);
      freed_mask[s] = slot_free_valid & (slot_free_slot == SLOT_W'(s));
    end
  end

  assign free_rest = free_map & ~alloc_mask;
  assign free_any = |free_map;
  assign rest_any = |free_rest;
  assign rest_slot = lowest_slot(free_rest);
  assign freed_below_alloc = ~free_any | (slot_free_slot < alloc_slot);
  assign freed_below_rest = ~rest_any | (slot_free_slot < rest_slot);
  assign take_freed = slot_free_valid & (alloc_take ? freed_below_rest : freed_below_alloc);

  always_comb begin
    if (take_freed) begin
      alloc_slot_next = slot_free_slot;
    end else if (alloc_take) begin
      alloc_slot_next = rest_slot;
    end else begin
      alloc_slot_next = alloc_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      alloc_slot <= '0;
    end else begin
      free_map <= (free_map & ~(alloc_mask & {SLOTS{alloc_take}})) | freed_mask;
      alloc_slot <= alloc_slot_next;
    end
  end

  // free slot count, every allocation counted by the next cycle
  assign count_up = free_slots + (SLOT_W + 1)'(1);
  assign count_down = free_slots - (SLOT_W + 1)'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= (SLOT_W + 1)'(SLOTS);
    end else if (slot_free_valid && !alloc_take) begin
      free_slots <= count_up;
    end else if (alloc_take && !slot_free_valid) begin
      free_slots <= count_down;
    end
  end

endmodule
