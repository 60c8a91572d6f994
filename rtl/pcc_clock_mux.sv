module pcc_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic hclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic select_a,
  output logic core_clk,
  output logic ahb_clock,
  output logic running_a,
  output logic running_b
);

  logic reset_a_n;
  logic reset_b_n;
  logic request_a;
  logic request_b;
  logic enable_a;
  logic enable_b;
  logic gated_a;
  logic gated_b;
  logic selected_clock;

  // side resets
  pcc_reset_sync u_reset_a (
    .clock(clk_a),
    .reset_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .reset_n_out(reset_a_n)
  );

  pcc_reset_sync u_reset_b (
    .clock(clk_b),
    .reset_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .reset_n_out(reset_b_n)
  );

  // enable flops on the falling edge of each side
  always_ff @(negedge clk_a or negedge reset_a_n) begin
    if (!reset_a_n) begin
      request_a <= 1'b0;
      enable_a <= 1'b0;
    end else begin
      request_a <= select_a & ~enable_b;
      enable_a <= request_a;
    end
  end

  always_ff @(negedge clk_b or negedge reset_b_n) begin
    if (!reset_b_n) begin
      request_b <= 1'b0;
      enable_b <= 1'b0;
    end else begin
      request_b <= ~select_a & ~enable_a;
      enable_b <= request_b;
    end
  end

  assign running_a = enable_a;
  assign running_b = enable_b;

  // gate and join
  pcc_clock_gate u_gate_a (
    .clock(clk_a),
    .enable(enable_a),
    .test_enable(1'b0),
    .gated_clock(gated_a)
  );

  pcc_clock_gate u_gate_b (
    .clock(clk_b),
    .enable(enable_b),
    .test_enable(1'b0),
    .gated_clock(gated_b)
  );

  pcc_clock_or u_join (
    .clock_a(gated_a),
    .clock_b(gated_b),
    .clock_out(selected_clock)
  );

  // scan clock muxes
  pcc_clock_select u_core_select (
    .clock_0(selected_clock),
    .clock_1(scan_clk),
    .select(scan_mode),
    .clock_out(core_clk)
  );

  pcc_clock_select u_ahb_select (
    .clock_0(hclk),
    .clock_1(scan_clk),
    .select(scan_mode),
    .clock_out(ahb_clock)
  );

endmodule
