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
  logic held_a;
  logic held_b;
  logic gated_a_n;
  logic gated_b_n;
  logic selected_clock;
  logic function_mode;
  logic function_clock_n;
  logic scan_clock_n;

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
  // A core reset clears each side's first flip-flop at once, and its enable at the
  // next falling edge of its own clock, so an enable never changes while its hold
  // latch closes on a rising edge. If clk_a is stopped when the reset comes, the
  // A side's enable is cleared by a copy of the B side's reset taken two rising
  // edges of clk_b late, so the block can start on clk_b; clk_a, if it runs, has
  // cleared the enable long before.
  logic late_first_b;
  logic late_second_b;
  logic clear_a_n;

  always_ff @(posedge clk_b) begin
    late_first_b <= reset_b_n;
    late_second_b <= late_first_b;
  end

  assign clear_a_n = scan_mode ? core_rst_n : late_second_b;

  always_ff @(negedge clk_a or negedge reset_a_n) begin
    if (!reset_a_n) begin
      request_a <= 1'b0;
    end else begin
      request_a <= select_a & ~enable_b;
    end
  end

  always_ff @(negedge clk_a or negedge clear_a_n) begin
    if (!clear_a_n) begin
      enable_a <= 1'b0;
    end else begin
      enable_a <= request_a;
    end
  end

  always_ff @(negedge clk_b or negedge reset_b_n) begin
    if (!reset_b_n) begin
      request_b <= 1'b0;
    end else begin
      request_b <= ~select_a & ~enable_a;
    end
  end

  always_ff @(negedge clk_b) begin
    enable_b <= request_b;
  end

  assign function_mode = ~scan_mode;
  assign running_a = enable_a;
  assign running_b = enable_b;

  // hold each enable while its clock is high, so an asynchronous reset
  // cannot cut a clock pulse short
  pcc_clock_latch u_hold_a (
    .clock(clk_a),
    .enable(enable_a),
    .latched_enable(held_a)
  );

  pcc_clock_latch u_hold_b (
    .clock(clk_b),
    .enable(enable_b),
    .latched_enable(held_b)
  );

  // gate and join
  // Every edge passes four nand2 cells of one kind, alternately rising and
  // falling, so their rise and fall delays cancel and the 5.882 ns phases of
  // clk_a survive the mux. The clock enters pin B of every stage.
  pcc_clock_nand u_gate_a (
    .clock_a(held_a),
    .clock_b(clk_a),
    .clock_out_n(gated_a_n)
  );

  pcc_clock_nand u_gate_b (
    .clock_a(held_b),
    .clock_b(clk_b),
    .clock_out_n(gated_b_n)
  );

  pcc_clock_nand u_join (
    .clock_a(gated_b_n),
    .clock_b(gated_a_n),
    .clock_out_n(selected_clock)
  );

  // scan clock muxes
  pcc_clock_nand u_core_function (
    .clock_a(function_mode),
    .clock_b(selected_clock),
    .clock_out_n(function_clock_n)
  );

  pcc_clock_nand u_core_scan (
    .clock_a(scan_clk),
    .clock_b(scan_mode),
    .clock_out_n(scan_clock_n)
  );

  pcc_clock_nand u_core_select (
    .clock_a(scan_clock_n),
    .clock_b(function_clock_n),
    .clock_out_n(core_clk)
  );

  pcc_clock_select u_ahb_select (
    .clock_0(hclk),
    .clock_1(scan_clk),
    .select(scan_mode),
    .clock_out(ahb_clock)
  );

endmodule
