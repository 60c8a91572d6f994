module pcc_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic first;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      first <= data_in;
      data_out <= first;
    end
  end

endmodule
