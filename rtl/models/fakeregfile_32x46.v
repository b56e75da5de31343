module fakeregfile_32x46 (
  input             rclk,
  input             ren_in,
  input      [4:0]  raddr_in,
  output reg [45:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [4:0]  waddr_in,
  input      [45:0] wdata_in,
  input      [45:0] wmask_in
);

  reg [45:0] mem [0:31];

  // the first access is not checked, because it can come from flops that reset has not reached yet
  reg read_armed;
  reg write_armed;

  initial begin
    read_armed = 1'b0;
    write_armed = 1'b0;
  end

  // both clocks are gated from one clock, and the other port's clock is high here only at a shared edge

  // read port
  always @(posedge rclk)
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      read_armed <= 1'b1;
      if ((read_armed || write_armed) && wclk && wen_in && waddr_in == raddr_in)
        $error("fakeregfile_32x46: read and write of address %0d at one edge", raddr_in);
    end

  // masked write port
  always @(posedge wclk)
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_armed <= 1'b1;
      if ((read_armed || write_armed) && rclk && ren_in && raddr_in == waddr_in)
        $error("fakeregfile_32x46: read and write of address %0d at one edge", waddr_in);
    end

  // Each clock pin hangs on a gate enabled by its port's enable, so an edge with the enable low
  // is a gate that does not follow it.
  always @(posedge rclk)
    if (read_armed && ren_in === 1'b0)
      $error("fakeregfile_32x46: read clock edge with ren_in low");

  always @(posedge wclk)
    if (write_armed && wen_in === 1'b0)
      $error("fakeregfile_32x46: write clock edge with wen_in low");

endmodule
