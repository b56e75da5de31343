module XOR2x1_ASAP7_75t_L (
  input  A,
  input  B,
  output Y
);

  assign Y = A ^ B;

endmodule
