// The estimate register loads only in the load cycle of a slot, or clears on a
// restart. After a restart the rotator still holds the last sample's value, so
// a register that loaded in any other cycle would show it in the first active
// slot before the load cycle, where an overrun sample would be cancelled with it.
module estimate_gate_tb;
  import pcc_pkg::*;

  localparam int LOAD_CYCLE = ESTIMATE_CYCLE - 1;

  logic                           core_clk = 1'b0;
  logic                           rst_n = 1'b0;
  logic                           sample_accept = 1'b0;
  logic                           restart = 1'b0;
  logic                           estimate_active = 1'b0;
  logic [WINDOW*SYMBOL_BITS-1:0]  window_i;
  logic [WINDOW*SYMBOL_BITS-1:0]  window_q;
  logic [LANES*TAP_WORD_BITS-1:0] tap_read_data;
  logic [SLOT_COUNT_BITS-1:0]     slot_cycle;
  logic                           slot_ready;
  logic signed [SAMPLE_BITS-1:0]  estimate_i;
  logic signed [SAMPLE_BITS-1:0]  estimate_q;
  int                             errors = 0;
  int                             checked = 0;
  logic signed [SAMPLE_BITS-1:0]  first_estimate;

  pcc_estimator dut (
    .core_clk, .rst_n, .scan_en(1'b0), .sample_accept, .restart, .estimate_active,
    .filter_branch(5'd0), .nco_phase('0), .window_i, .window_q, .filter_read(), .filter_address(),
    .tap_read_data, .slot_cycle, .slot_ready, .slot_idle(), .cosine(), .sine(), .estimate_i, .estimate_q
  );

  always #5 core_clk = ~core_clk;

  initial begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      window_i[entry * SYMBOL_BITS +: SYMBOL_BITS] = SYMBOL_BITS'(100);
      window_q[entry * SYMBOL_BITS +: SYMBOL_BITS] = SYMBOL_BITS'(-60);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      tap_read_data[lane * TAP_WORD_BITS +: TAP_WORD_BITS] = {16'sd3000, 16'sd6000};
    end

    repeat (3) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    // one active slot, to load the rotator and the estimate
    sample_accept = 1'b1;
    estimate_active = 1'b1;
    @(negedge core_clk);
    sample_accept = 1'b0;
    while (!slot_ready) @(negedge core_clk);
    first_estimate = estimate_i;
    if (first_estimate == 0) begin
      $display("estimate_gate: the first slot left a zero estimate, so the test proves nothing");
      errors++;
    end

    // restart, then the first slot of the new pipeline
    estimate_active = 1'b0;
    restart = 1'b1;
    @(negedge core_clk);
    restart = 1'b0;
    repeat (3) @(negedge core_clk);
    sample_accept = 1'b1;
    estimate_active = 1'b1;
    @(negedge core_clk);
    sample_accept = 1'b0;

    // zero until the load cycle, the first sample's estimate after it
    while (slot_cycle != SLOT_COUNT_BITS'(LOAD_CYCLE)) begin
      checked++;
      if (estimate_i != 0 || estimate_q != 0) begin
        $display("estimate_gate: estimate %0d, %0d in cycle %0d before the load cycle", estimate_i, estimate_q, slot_cycle);
        errors++;
      end
      @(negedge core_clk);
    end
    @(negedge core_clk);
    if (estimate_i != first_estimate) begin
      $display("estimate_gate: estimate %0d after the load cycle, %0d expected", estimate_i, first_estimate);
      errors++;
    end

    $display("FIGURE cycles_checked %0d", checked);
    $display("FIGURE first_estimate %0d", first_estimate);
    if (errors == 0 && checked > 0) $display("RESULT estimate_gate PASS");
    else $display("RESULT estimate_gate FAIL");
    $finish;
  end
endmodule
