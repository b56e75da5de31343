module vsdb_observe_xor (
  input  logic a,
  input  logic b,
  output logic y
);

  // A kit cell, so that synthesis cannot rebuild the observed net from the signals ahead of it
  // and each observed macro input stays a load of the net that reaches the macro pin.
  XOR2x1_ASAP7_75t_L u_xor (
    .A (a),
    .B (b),
    .Y (y)
  );

endmodule
