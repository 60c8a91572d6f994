module proof_start (
  input clock,
  input reset_n
);

  // in reset with the clock low, so every latch starts open
  always @* begin
    if ($initstate) begin
      assume (!reset_n);
      assume (!clock);
    end
  end

  // one clock phase per step, so that k steps cover k/2 cycles
  reg past_clock;

  always @($global_clock) begin
    past_clock <= clock;
  end

  always @* begin
    if (!$initstate) begin
      assume (clock != past_clock);
    end
  end

endmodule

module proof_same_start (
  input [31:0] original,
  input [31:0] mutant
);

  // state that no reset clears starts alike in both copies
  always @* begin
    if ($initstate) begin
      assume (original == mutant);
    end
  end

endmodule
