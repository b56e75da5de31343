module vsdb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  // only the low nibble holds writable fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] axi_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic [3:0]  close_idle,
  input  logic        cmt_empty,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [15:0] ecc_corr_count,
  input  logic [15:0] ecc_uncorr_count,
  input  logic        ecc_first_valid,
  input  logic [2:0]  ecc_first_lane,
  input  logic [6:0]  ecc_first_id,
  input  logic        irq_pending,
  output logic        clear_corr,
  output logic        clear_uncorr,
  output logic        clear_first,
  output logic        clear_irq,
  output logic        irq
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ECC_CORR = 12'h00C;
  localparam logic [11:0] ADDRESS_ECC_UNCORR = 12'h010;
  localparam logic [11:0] ADDRESS_ECC_FIRST = 12'h014;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h018;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h5DB00100;
  localparam logic [3:0] CLOSE_IDLE_RESET = 4'd4;

  logic        address_held;
  logic [11:0] held_address;
  logic        data_held;
  logic [3:0]  held_data;
  logic [3:0]  held_strobe;
  logic        address_accept;
  logic        data_accept;
  logic        write_fire;
  logic [11:0] write_address;
  logic [3:0]  write_data;
  logic [3:0]  write_strobe;
  logic        address_held_next;
  logic        data_held_next;
  logic        write_response_next;
  logic        irq_enable;
  logic        read_accept;
  logic        read_response_next;
  logic [31:0] read_value;

  // write address and data, either order
  assign address_accept = axi_awvalid & axi_awready;
  assign data_accept = axi_wvalid & axi_wready;
  assign write_fire = (address_held | address_accept) & (data_held | data_accept);
  assign write_address = address_held ? held_address : axi_awaddr;
  assign write_data = data_held ? held_data : axi_wdata[3:0];
  assign write_strobe = data_held ? held_strobe : axi_wstrb;

  assign address_held_next = (address_held | address_accept) & ~write_fire;
  assign data_held_next = (data_held | data_accept) & ~write_fire;
  assign write_response_next = write_fire | (axi_bvalid & ~axi_bready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      axi_bvalid <= write_response_next;
      axi_awready <= ~address_held_next & ~write_response_next;
      axi_wready <= ~data_held_next & ~write_response_next;
    end
  end

  always_ff @(posedge clk) begin
    if (address_accept) begin
      held_address <= axi_awaddr;
    end
  end

  always_ff @(posedge clk) begin
    if (data_accept) begin
      held_data <= axi_wdata[3:0];
      held_strobe <= axi_wstrb;
    end
  end

  assign axi_bresp = 2'b00;

  // writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_idle <= CLOSE_IDLE_RESET;
      irq_enable <= 1'b0;
    end else if (write_fire && write_strobe[0]) begin
      if (write_address == ADDRESS_CTRL) begin
        close_idle <= write_data[3:0];
      end
      if (write_address == ADDRESS_IRQ_ENABLE) begin
        irq_enable <= write_data[0];
      end
    end
  end

  // clears held for one axi cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_corr <= 1'b0;
      clear_uncorr <= 1'b0;
      clear_first <= 1'b0;
      clear_irq <= 1'b0;
    end else begin
      clear_corr <= write_fire && write_address == ADDRESS_ECC_CORR && write_strobe != 4'b0000;
      clear_uncorr <= write_fire && write_address == ADDRESS_ECC_UNCORR && write_strobe != 4'b0000;
      clear_first <= write_fire && write_address == ADDRESS_ECC_FIRST && write_strobe != 4'b0000;
      clear_irq <= write_fire && write_address == ADDRESS_IRQ_STATUS && write_strobe[0] && write_data[0];
    end
  end

  // interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_pending & irq_enable;
    end
  end

  // read
  assign read_accept = axi_arvalid & axi_arready;
  assign read_response_next = read_accept | (axi_rvalid & ~axi_rready);

  always_comb begin
    case (axi_araddr)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CTRL: read_value = {28'h0, close_idle};
      ADDRESS_STATUS: read_value = {28'h0, bist_fail, bist_done, bist_running, cmt_empty};
      ADDRESS_ECC_CORR: read_value = {16'h0, ecc_corr_count};
      ADDRESS_ECC_UNCORR: read_value = {16'h0, ecc_uncorr_count};
      ADDRESS_ECC_FIRST: read_value = {ecc_first_valid, 20'h0, ecc_first_lane, 1'b0, ecc_first_id};
      ADDRESS_IRQ_STATUS: read_value = {31'h0, irq_pending};
      ADDRESS_IRQ_ENABLE: read_value = {31'h0, irq_enable};
      default: read_value = 32'h0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_rvalid <= read_response_next;
      axi_arready <= ~read_response_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rdata <= 32'h0;
    end else if (read_accept) begin
      axi_rdata <= read_value;
    end
  end

  assign axi_rresp = 2'b00;

endmodule
