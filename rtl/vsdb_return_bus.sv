module vsdb_return_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [599:0] in_data,
  output logic         out_valid,
  output logic [599:0] out_data
);

  logic         first_valid;
  logic [599:0] first_data;
  logic         second_valid;
  logic [599:0] second_data;

  // valid stages move every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
      second_valid <= first_valid;
    end
  end

  // data stages load only behind their valid
  always_ff @(posedge clk) begin
    if (in_valid) begin
      first_data <= in_data;
    end
  end

  // a beat caught in stage one by a reset is dropped and the output holds
  always_ff @(posedge clk) begin
    if (first_valid && rst_n) begin
      second_data <= first_data;
    end
  end

  assign out_valid = second_valid;
  assign out_data = second_data;

endmodule
