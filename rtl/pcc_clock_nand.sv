module pcc_clock_nand (
  input  logic clock_a,
  input  logic clock_b,
  output logic clock_out_n
);

  sg13g2_nand2_2 u_cell (
    .Y(clock_out_n),
    .A(clock_a),
    .B(clock_b)
  );

endmodule
