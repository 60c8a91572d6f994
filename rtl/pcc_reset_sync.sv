module pcc_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic first;
  logic second;

  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // scan drives the reset straight from the port
  assign reset_n_out = scan_mode ? reset_n_in : second;

endmodule
