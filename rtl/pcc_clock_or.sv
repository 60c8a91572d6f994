module pcc_clock_or (
  input  logic clock_a,
  input  logic clock_b,
  output logic clock_out
);

  sg13g2_or2_2 u_cell (
    .X(clock_out),
    .A(clock_a),
    .B(clock_b)
  );

endmodule
