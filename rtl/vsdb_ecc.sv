module vsdb_ecc
  import vsdb_pkg::*;
(
  input  logic                   clk,
  input  logic                   status_clk,
  input  logic                   rst_n,

  input  logic                   read_valid,
  input  logic [VREG_ID_W-1:0]   read_id,
  input  logic [VRF_W-1:0]       vrf_rsp_data,

  output logic [LINE_BITS-1:0]   ec_data,
  output logic [LINE_BYTES-1:0]  ec_par,
  output logic [VRF_LANES-1:0]   ec_uncorrectable,

  input  logic                   clear_corr,
  input  logic                   clear_uncorr,
  input  logic                   clear_first,
  input  logic                   clear_irq,
  output logic [15:0]            corr_count,
  output logic [15:0]            uncorr_count,
  output logic                   first_valid,
  output logic [2:0]             first_lane,
  output logic [VREG_ID_W-1:0]   first_id,
  output logic                   irq_pending
);

  logic                   capture_valid;
  logic [VRF_W-1:0]       capture_data;
  logic [VREG_ID_W-1:0]   capture_id;

  logic [7:0]             syndrome [VRF_LANES];
  logic [63:0]            flip [VRF_LANES];
  logic [VRF_LANES-1:0]   lane_corrected;

  logic                   error_valid;
  logic [VRF_LANES-1:0]   error_corrected;
  logic [VRF_LANES-1:0]   error_uncorrectable;
  logic [VREG_ID_W-1:0]   error_id;
  logic [3:0]             corrected_number;
  logic [3:0]             uncorrectable_number;
  logic [16:0]            corr_sum;
  logic [16:0]            uncorr_sum;
  logic [2:0]             lowest_lane;
  logic                   any_uncorrectable;

  function automatic logic [3:0] population(input logic [VRF_LANES-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int k = 0; k < VRF_LANES; k++) begin
      total = total + 4'(bits[k]);
    end
    return total;
  endfunction

  // capture at the end of the second vrf cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      capture_data <= vrf_rsp_data;
      capture_id <= read_id;
    end
  end

  // syndrome and correction per lane
  always_comb begin
    for (int k = 0; k < VRF_LANES; k++) begin
      logic [63:0] data;
      logic [7:0]  check;
      logic        matched;
      data = capture_data[k*VRF_LANE_W +: 64];
      check = capture_data[k*VRF_LANE_W + 64 +: 8];
      for (int c = 0; c < 8; c++) begin
        syndrome[k][c] = check[c] ^ (^(data & HSIAO_ROWS[64*c +: 64]));
      end
      for (int j = 0; j < 64; j++) begin
        flip[k][j] = syndrome[k] == HSIAO_COLUMNS[8*j +: 8];
      end
      matched = |flip[k];
      lane_corrected[k] = matched | ((syndrome[k] != '0) & ((syndrome[k] & (syndrome[k] - 8'd1)) == '0));
      ec_uncorrectable[k] = (syndrome[k] != '0) & ~lane_corrected[k];
      ec_data[k*64 +: 64] = data ^ flip[k];
      for (int b = 0; b < 8; b++) begin
        ec_par[k*8 + b] = (^data[b*8 +: 8]) ^ (|flip[k][b*8 +: 8]);
      end
    end
  end

  // error flags, counted a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      error_corrected <= lane_corrected;
      error_uncorrectable <= ec_uncorrectable;
      error_id <= capture_id;
    end
  end

  assign corrected_number = population(error_corrected);
  assign uncorrectable_number = population(error_uncorrectable);
  assign any_uncorrectable = error_valid & (|error_uncorrectable);

  always_comb begin
    lowest_lane = 3'd0;
    for (int k = VRF_LANES - 1; k >= 0; k--) begin
      if (error_uncorrectable[k]) begin
        lowest_lane = 3'(k);
      end
    end
  end

  // counters saturate, and a clear wins over a count in the same cycle
  // The counters, the first-error capture and the pending interrupt are on the free clock, so the
  // AXI clears reach only their own register-group gates and no block gate enable.
  assign corr_sum = 17'(corr_count) + 17'(corrected_number);
  assign uncorr_sum = 17'(uncorr_count) + 17'(uncorrectable_number);

  always_ff @(posedge status_clk) begin
    if (!rst_n || clear_corr) begin
      corr_count <= '0;
    end else if (error_valid) begin
      corr_count <= corr_sum[16] ? 16'hFFFF : corr_sum[15:0];
    end
  end

  always_ff @(posedge status_clk) begin
    if (!rst_n || clear_uncorr) begin
      uncorr_count <= '0;
    end else if (error_valid) begin
      uncorr_count <= uncorr_sum[16] ? 16'hFFFF : uncorr_sum[15:0];
    end
  end

  // first uncorrectable error since the last clear, lowest lane of the beat
  always_ff @(posedge status_clk) begin
    if (!rst_n || clear_first) begin
      first_valid <= 1'b0;
      first_lane <= '0;
      first_id <= '0;
    end else if (any_uncorrectable && !first_valid) begin
      first_valid <= 1'b1;
      first_lane <= lowest_lane;
      first_id <= error_id;
    end
  end

  // pending interrupt, where a new error wins over a clear
  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      irq_pending <= 1'b0;
    end else if (any_uncorrectable) begin
      irq_pending <= 1'b1;
    end else if (clear_irq) begin
      irq_pending <= 1'b0;
    end
  end

endmodule
