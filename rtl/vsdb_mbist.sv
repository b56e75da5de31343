module vsdb_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         start_level,
  output logic         bist_active,
  output logic         running,
  output logic         done,
  output logic [12:0]  fail,
  output logic         bist_ren,
  output logic [5:0]   bist_raddr,
  output logic         bist_wen,
  output logic [5:0]   bist_waddr,
  output logic         bist_wdata,
  input  logic [137:0] queue_rdata,
  input  logic [639:0] line_rdata
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [6:0] LAST_STEP = 7'd64;

  logic        start_seen;
  logic        start_request;
  logic        sequencing;
  logic [2:0]  element;
  logic [6:0]  step;
  logic        element_reads;
  logic        element_writes;
  logic        element_down;
  logic        step_last;
  logic        march_last;
  logic [5:0]  address;
  logic        read_expect;
  logic        march_end;
  logic        compare_valid;
  logic        compare_expect;
  logic        compare_queue;
  logic [12:0] mismatch;

  // start request from the tap
  // start_seen has no reset, so a core reset while the level is high does not start a run
  always_ff @(posedge clk) begin
    start_seen <= start_level;
  end

  assign start_request = start_level & ~start_seen & test_mode & ~running;

  // march c- elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign element_reads = element != 3'd0;
  assign element_writes = element != LAST_ELEMENT;
  assign element_down = element == 3'd3 || element == 3'd4;
  assign step_last = step == LAST_STEP;
  assign march_last = step_last && element == LAST_ELEMENT;
  assign address = element_down ? ~step[5:0] : step[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      sequencing <= 1'b0;
      done <= 1'b0;
      fail <= 13'h0;
      element <= 3'd0;
      step <= 7'd0;
    end else if (start_request) begin
      running <= 1'b1;
      sequencing <= 1'b1;
      done <= 1'b0;
      fail <= 13'h0;
      element <= 3'd0;
      step <= 7'd0;
    end else begin
      if (sequencing) begin
        if (step_last) begin
          element <= element + 3'd1;
          step <= 7'd0;
        end else begin
          step <= step + 7'd1;
        end
      end
      if (march_last) begin
        sequencing <= 1'b0;
      end
      fail <= fail | mismatch;
      if (march_end) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // macro ports
  // the read of address k is paired with the write of address k-1, never with its own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ren <= 1'b0;
      bist_wen <= 1'b0;
      march_end <= 1'b0;
    end else begin
      bist_ren <= sequencing && element_reads && !step_last;
      bist_wen <= sequencing && element_writes && step != 7'd0;
      march_end <= sequencing && march_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sequencing) begin
      bist_raddr <= address;
      bist_waddr <= bist_raddr;
      bist_wdata <= element[0];
      read_expect <= ~element[0];
    end
  end

  assign bist_active = running;

  // compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_ren) begin
      compare_expect <= read_expect;
      compare_queue <= ~bist_raddr[5];
    end
  end

  // queue macros hold 32 words and are compared on the low half only
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      mismatch[m] = compare_valid && compare_queue && queue_rdata[46*m +: 46] != {46{compare_expect}};
    end
    for (int m = 0; m < 10; m++) begin
      mismatch[3+m] = compare_valid && line_rdata[64*m +: 64] != {64{compare_expect}};
    end
  end

endmodule
