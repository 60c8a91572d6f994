module pcc_clock_buffer (
  input  logic clock,
  output logic buffered_clock
);

  sg13g2_buf_2 u_cell (
    .X(buffered_clock),
    .A(clock)
  );

endmodule
