module vsdb_align
  import vsdb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // the read flag and the register id serve the ecc alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  beat_t                  read_beat,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LINE_BITS-1:0]   ec_data,
  input  logic [LINE_BYTES-1:0]  ec_par,
  input  logic [VRF_LANES-1:0]   ec_uncorrectable,
  input  logic                   later,

  output logic                   cb_valid,
  output logic [LINE_ADDR_W-1:0] cb_line_addr,
  output logic [LINE_BITS-1:0]   cb_data,
  output logic [LINE_BYTES-1:0]  cb_be,
  output logic [LINE_BYTES-1:0]  cb_par,
  output logic                   cb_store_last,
  output logic                   cb_fence,
  output logic                   cb_later
);

  // ec stage
  logic                   ec_mask;
  logic                   ec_is_data;
  logic                   ec_flush;
  logic                   ec_fence;
  logic                   ec_last;
  logic [2:0]             ec_index;
  logic                   ec_masked;
  logic [1:0]             ec_eew;
  logic [5:0]             ec_offset;
  logic [BYTE_COUNT_W-1:0] ec_bytes;
  logic [LINE_ADDR_W-1:0] ec_line;
  logic [LINE_BITS-1:0]   mask_bits;
  logic [VRF_LANES-1:0]   mask_bad;
  logic [63:0]            mask_slice8;
  logic [31:0]            mask_slice16;
  logic [15:0]            mask_slice32;
  logic [7:0]             mask_slice64;
  logic [LINE_BYTES-1:0]  element_on;
  logic [LINE_BYTES-1:0]  within_vl;
  logic [2:0]             mask_lane;
  logic                   mask_lane_bad;
  logic [LINE_BYTES-1:0]  ec_be;

  // al stage
  logic                   al_data;
  logic                   al_flush;
  logic                   al_fence;
  logic                   al_last;
  logic                   al_first;
  logic [5:0]             al_offset;
  logic [LINE_ADDR_W-1:0] al_line;
  logic [LINE_BITS-1:0]   al_bytes;
  logic [LINE_BYTES-1:0]  al_parity;
  logic [VRF_LANES-1:0]   al_lane_bad;
  logic                   al_mask_poison;
  logic [LINE_BYTES-1:0]  al_be;

  logic [LINE_BYTES-1:0]  poisoned;
  logic [LINE_BYTES-1:0]  al_par;
  logic [LINE_BITS-1:0]   rotated_data;
  logic [LINE_BYTES-1:0]  rotated_be;
  logic [LINE_BYTES-1:0]  rotated_par;
  logic [LINE_BYTES-1:0]  upper;
  logic [LINE_BYTES-1:0]  wraps;
  logic                   use_current;
  logic                   use_residual;
  logic                   any_upper;
  logic                   any_lower;
  logic                   residual_any_next;
  logic                   line_enabled;

  // cb stage
  logic                   cb_is_data;
  logic                   cb_enabled;
  logic                   cb_last;
  logic                   cb_is_fence;
  logic [LINE_ADDR_W-1:0] cb_line;
  logic [LINE_BITS-1:0]   cb_rotated_data;
  logic [LINE_BYTES-1:0]  cb_rotated_be;
  logic [LINE_BYTES-1:0]  cb_rotated_par;
  logic                   cb_any_lower;
  logic [LINE_BYTES-1:0]  cb_take_current;
  logic [LINE_BYTES-1:0]  cb_take_residual;

  logic [LINE_BITS-1:0]   residual_data;
  logic [LINE_BYTES-1:0]  residual_be;
  logic [LINE_BYTES-1:0]  residual_par;
  logic                   residual_any_lower;

  // position p holds byte (p - amount) mod 64
  function automatic logic [LINE_BITS-1:0] rotate_data(input logic [LINE_BITS-1:0] value, input logic [5:0] amount);
    logic [LINE_BITS-1:0] result;
    result = value;
    for (int k = 0; k < 6; k++) begin
      if (amount[k]) begin
        result = (result << (8 << k)) | (result >> (LINE_BITS - (8 << k)));
      end
    end
    return result;
  endfunction

  function automatic logic [LINE_BYTES-1:0] rotate_flags(input logic [LINE_BYTES-1:0] value, input logic [5:0] amount);
    logic [LINE_BYTES-1:0] result;
    result = value;
    for (int k = 0; k < 6; k++) begin
      if (amount[k]) begin
        result = (result << (1 << k)) | (result >> (LINE_BYTES - (1 << k)));
      end
    end
    return result;
  endfunction

  // ec stage beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ec_mask <= 1'b0;
      ec_is_data <= 1'b0;
      ec_flush <= 1'b0;
      ec_fence <= 1'b0;
      ec_last <= 1'b0;
    end else begin
      ec_mask <= read_beat.mask;
      ec_is_data <= read_beat.data;
      ec_flush <= read_beat.flush;
      ec_fence <= read_beat.fence;
      ec_last <= read_beat.last;
    end
  end

  always_ff @(posedge clk) begin
    if (read_beat.data || read_beat.flush) begin
      ec_index <= read_beat.index;
      ec_masked <= read_beat.masked;
      ec_eew <= read_beat.eew;
      ec_offset <= read_beat.offset;
      ec_bytes <= read_beat.bytes;
      ec_line <= read_beat.line;
    end
  end

  // mask register
  always_ff @(posedge clk) begin
    if (ec_mask) begin
      mask_bits <= ec_data;
      mask_bad <= ec_uncorrectable;
    end
  end

  // byte enables of the register in EC
  // element e of register i is mask bit 64i/esize + e, so each element width takes its own slice
  assign mask_slice8 = mask_bits[ec_index*64 +: 64];
  assign mask_slice16 = mask_bits[ec_index*32 +: 32];
  assign mask_slice32 = mask_bits[ec_index*16 +: 16];
  assign mask_slice64 = mask_bits[ec_index*8 +: 8];

  always_comb begin
    for (int j = 0; j < LINE_BYTES; j++) begin
      case (ec_eew)
        2'd0: element_on[j] = mask_slice8[j];
        2'd1: element_on[j] = mask_slice16[j/2];
        2'd2: element_on[j] = mask_slice32[j/4];
        default: element_on[j] = mask_slice64[j/8];
      endcase
      within_vl[j] = 7'(j) < ec_bytes;
    end
  end

  // a mask lane that failed enables every element it controls
  assign mask_lane = ec_index >> ec_eew;
  assign mask_lane_bad = mask_bad[mask_lane];
  assign ec_be = within_vl & ({LINE_BYTES{~ec_masked | mask_lane_bad}} | element_on);

  // al stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      al_data <= 1'b0;
      al_flush <= 1'b0;
      al_fence <= 1'b0;
      al_last <= 1'b0;
    end else begin
      al_data <= ec_is_data;
      al_flush <= ec_flush;
      al_fence <= ec_fence;
      al_last <= ec_last;
    end
  end

  always_ff @(posedge clk) begin
    if (ec_is_data || ec_flush) begin
      al_first <= ec_index == 3'd0;
      al_offset <= ec_offset;
      al_line <= ec_line;
    end
  end

  always_ff @(posedge clk) begin
    if (ec_is_data) begin
      al_bytes <= ec_data;
      al_parity <= ec_par;
      al_lane_bad <= ec_uncorrectable;
      al_mask_poison <= ec_masked & mask_lane_bad;
      al_be <= ec_be;
    end
  end

  // poison and parity
  always_comb begin
    for (int j = 0; j < LINE_BYTES; j++) begin
      poisoned[j] = al_lane_bad[j/8] | al_mask_poison;
    end
  end

  assign al_par = (al_parity ^ poisoned) & al_be;

  // rotation to the line offset
  assign rotated_data = rotate_data(al_bytes, al_offset);
  assign rotated_be = rotate_flags(al_be, al_offset);
  assign rotated_par = rotate_flags(al_par, al_offset);

  // split of the line between this register and the residual
  always_comb begin
    for (int p = 0; p < LINE_BYTES; p++) begin
      upper[p] = 6'(p) >= al_offset;
      wraps[p] = 7'(p) + 7'(al_offset) >= 7'd64;
    end
  end

  assign use_current = al_data;
  assign use_residual = al_flush | (al_data & ~al_first);

  // enables of both parts, taken before rotation to keep the rotator off this path
  assign any_upper = |(al_be & ~wraps);
  assign any_lower = |(al_be & wraps);
  assign residual_any_next = cb_is_data ? cb_any_lower : residual_any_lower;
  assign line_enabled = (use_current & any_upper) | (use_residual & residual_any_next);

  // cb stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_is_data <= 1'b0;
      cb_enabled <= 1'b0;
      cb_last <= 1'b0;
      cb_is_fence <= 1'b0;
    end else begin
      cb_is_data <= al_data;
      cb_enabled <= line_enabled;
      cb_last <= al_last;
      cb_is_fence <= al_fence;
    end
  end

  always_ff @(posedge clk) begin
    if (al_data) begin
      cb_rotated_data <= rotated_data;
      cb_rotated_be <= rotated_be;
      cb_rotated_par <= rotated_par;
      cb_any_lower <= any_lower;
    end
  end

  always_ff @(posedge clk) begin
    if (al_data || al_flush) begin
      cb_line <= al_line;
      cb_take_current <= upper & {LINE_BYTES{use_current}};
      cb_take_residual <= ~upper & {LINE_BYTES{use_residual}};
    end
  end

  // residual of the previous register
  always_ff @(posedge clk) begin
    if (cb_is_data) begin
      residual_data <= cb_rotated_data;
      residual_be <= cb_rotated_be;
      residual_par <= cb_rotated_par;
      residual_any_lower <= cb_any_lower;
    end
  end

  // combine
  always_comb begin
    for (int p = 0; p < LINE_BYTES; p++) begin
      cb_data[p*8 +: 8] = (cb_rotated_data[p*8 +: 8] & {8{cb_take_current[p]}}) | (residual_data[p*8 +: 8] & {8{cb_take_residual[p]}});
    end
  end

  assign cb_be = (cb_rotated_be & cb_take_current) | (residual_be & cb_take_residual);
  assign cb_par = (cb_rotated_par & cb_take_current) | (residual_par & cb_take_residual);

  assign cb_valid = cb_enabled;
  assign cb_line_addr = cb_line;
  assign cb_store_last = cb_last;
  assign cb_fence = cb_is_fence;
  assign cb_later = later;

endmodule
