module pcc_clock_latch (
  input  logic clock,
  input  logic enable,
  output logic latched_enable
);

  // reset pin tied off so that a reset never changes the enable while the clock is high
  sg13g2_dllrq_1 u_cell (
    .Q(latched_enable),
    .D(enable),
    .GATE_N(clock),
    .RESET_B(1'b1)
  );

endmodule
