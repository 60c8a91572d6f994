module pcc_tracker
  import pcc_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          cfg_track,
  input  logic [PHASE_BITS-1:0]         cfg_step,
  input  logic [NCO_BITS-1:0]           cfg_nco_freq,
  input  logic [4:0]                    cfg_kp_shift,
  input  logic [4:0]                    cfg_ki_shift,
  input  logic                          restart,

  input  logic                          sample_accept,
  input  logic [SLOT_COUNT_BITS-1:0]    slot_cycle,
  input  logic                          taps_cleared,
  input  logic                          window_valid,
  input  logic signed [SAMPLE_BITS-1:0] estimate_i,
  input  logic signed [SAMPLE_BITS-1:0] estimate_q,
  input  logic signed [SAMPLE_BITS-1:0] residual_i,
  input  logic signed [SAMPLE_BITS-1:0] residual_q,

  output logic                          pipeline_running,
  output logic                          estimate_active,
  output logic                          update_active,
  output logic                          active,
  output logic [4:0]                    filter_branch,
  output logic [4:0]                    update_branch,
  output logic                          update_carry,
  output logic [NCO_BITS-1:0]           nco_phase,
  output logic                          advance
);

  localparam int DIFFERENCE_BITS = SAMPLE_BITS + 1;
  localparam int DETECTOR_BITS = 26;
  localparam int INTEGRATOR_BITS = 32;
  localparam int INCREMENT_BITS = PHASE_BITS + 4;
  localparam logic signed [INTEGRATOR_BITS:0] INTEGRATOR_MAX = {2'b00, {(INTEGRATOR_BITS - 1){1'b1}}};
  localparam logic signed [INTEGRATOR_BITS:0] INTEGRATOR_MIN = {2'b11, {(INTEGRATOR_BITS - 1){1'b0}}};
  localparam logic signed [INCREMENT_BITS-1:0] INCREMENT_MAX = {4'b0000, {PHASE_BITS{1'b1}}};
  localparam logic [SLOT_COUNT_BITS-1:0] HISTORY_CYCLE = SLOT_COUNT_BITS'(ESTIMATE_CYCLE - 1);
  localparam logic [SLOT_COUNT_BITS-1:0] DIFFERENCE_CYCLE = SLOT_COUNT_BITS'(ESTIMATE_CYCLE);
  localparam logic [SLOT_COUNT_BITS-1:0] DETECTOR_CYCLE = SLOT_COUNT_BITS'(ESTIMATE_CYCLE + 1);
  localparam logic [SLOT_COUNT_BITS-1:0] FILTER_CYCLE = SLOT_COUNT_BITS'(ESTIMATE_CYCLE + 2);
  localparam logic [SLOT_COUNT_BITS-1:0] INCREMENT_CYCLE = SLOT_COUNT_BITS'(ESTIMATE_CYCLE + 3);
  localparam logic [SLOT_COUNT_BITS-1:0] PHASE_CYCLE = SLOT_COUNT_BITS'(COMMIT_CYCLE);

  // activation
  // active_next, update_active and track_active hold the flags of samples
  // n+1, n and n-1 through the slot of sample n.
  logic [1:0] sample_count;
  logic       active_next;
  logic       track_active;
  logic       activation;

  assign activation = ~restart & (active_next | ((sample_count >= 2'd2) & taps_cleared & window_valid));
  assign estimate_active = sample_accept ? activation : active_next;
  assign active = update_active;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipeline_running <= 1'b0;
      sample_count <= '0;
      active_next <= 1'b0;
      update_active <= 1'b0;
      track_active <= 1'b0;
    end else if (restart) begin
      pipeline_running <= 1'b1;
      sample_count <= {1'b0, sample_accept};
      active_next <= 1'b0;
      update_active <= 1'b0;
      track_active <= 1'b0;
    end else if (sample_accept) begin
      if (sample_count != 2'd3) begin
        sample_count <= sample_count + 1'b1;
      end
      active_next <= activation;
      update_active <= active_next;
      track_active <= update_active;
    end
  end

  // estimate history, est(n) and est(n-1) while est(n+1) is being loaded
  logic signed [SAMPLE_BITS-1:0] recent_i;
  logic signed [SAMPLE_BITS-1:0] recent_q;
  logic signed [SAMPLE_BITS-1:0] older_i;
  logic signed [SAMPLE_BITS-1:0] older_q;
  logic                          history_clock;

  pcc_clock_gate u_history_gate (
    .clock(core_clk),
    .enable(slot_cycle == HISTORY_CYCLE),
    .test_enable(scan_en),
    .gated_clock(history_clock)
  );

  always_ff @(posedge history_clock or negedge rst_n) begin
    if (!rst_n) begin
      recent_i <= '0;
      recent_q <= '0;
      older_i <= '0;
      older_q <= '0;
    end else begin
      recent_i <= estimate_i;
      recent_q <= estimate_q;
      older_i <= recent_i;
      older_q <= recent_q;
    end
  end

  // detector
  logic signed [DIFFERENCE_BITS-1:0] difference_i;
  logic signed [DIFFERENCE_BITS-1:0] difference_q;
  logic signed [DETECTOR_BITS-1:0]   detector;
  logic                              difference_clock;
  logic                              detector_clock;

  pcc_clock_gate u_difference_gate (
    .clock(core_clk),
    .enable(slot_cycle == DIFFERENCE_CYCLE),
    .test_enable(scan_en),
    .gated_clock(difference_clock)
  );

  always_ff @(posedge difference_clock or negedge rst_n) begin
    if (!rst_n) begin
      difference_i <= '0;
      difference_q <= '0;
    end else begin
      difference_i <= DIFFERENCE_BITS'(estimate_i) - DIFFERENCE_BITS'(older_i);
      difference_q <= DIFFERENCE_BITS'(estimate_q) - DIFFERENCE_BITS'(older_q);
    end
  end

  // the detector output is zero while the loop is open or est(n-1) was not real
  pcc_clock_gate u_detector_gate (
    .clock(core_clk),
    .enable(slot_cycle == DETECTOR_CYCLE),
    .test_enable(scan_en),
    .gated_clock(detector_clock)
  );

  always_ff @(posedge detector_clock or negedge rst_n) begin
    if (!rst_n) begin
      detector <= '0;
    end else begin
      if (cfg_track & track_active) begin
        detector <= DETECTOR_BITS'(residual_i * difference_i) + DETECTOR_BITS'(residual_q * difference_q);
      end else begin
        detector <= '0;
      end
    end
  end

  // loop filter
  logic signed [INTEGRATOR_BITS-1:0] integrator;
  logic signed [DETECTOR_BITS-1:0]   proportional;
  logic signed [INTEGRATOR_BITS:0]   integrator_sum;
  logic signed [INCREMENT_BITS-1:0]  increment_sum;
  logic [PHASE_BITS-1:0]             increment;
  logic                              filter_clock;
  logic                              increment_clock;

  assign integrator_sum = (INTEGRATOR_BITS + 1)'(integrator) + (INTEGRATOR_BITS + 1)'(detector >>> cfg_ki_shift);

  pcc_clock_gate u_filter_gate (
    .clock(core_clk),
    .enable(restart | (slot_cycle == FILTER_CYCLE)),
    .test_enable(scan_en),
    .gated_clock(filter_clock)
  );

  always_ff @(posedge filter_clock or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
      proportional <= '0;
    end else if (restart) begin
      integrator <= '0;
    end else begin
      if (integrator_sum > INTEGRATOR_MAX) begin
        integrator <= INTEGRATOR_MAX[INTEGRATOR_BITS-1:0];
      end else if (integrator_sum < INTEGRATOR_MIN) begin
        integrator <= INTEGRATOR_MIN[INTEGRATOR_BITS-1:0];
      end else begin
        integrator <= integrator_sum[INTEGRATOR_BITS-1:0];
      end
      proportional <= detector >>> cfg_kp_shift;
    end
  end

  // increment, clamped to one symbol per sample
  assign increment_sum = $signed({4'b0000, cfg_step}) + INCREMENT_BITS'(proportional) + INCREMENT_BITS'(integrator >>> 8);

  pcc_clock_gate u_increment_gate (
    .clock(core_clk),
    .enable(slot_cycle == INCREMENT_CYCLE),
    .test_enable(scan_en),
    .gated_clock(increment_clock)
  );

  always_ff @(posedge increment_clock or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      if (increment_sum < 0) begin
        increment <= '0;
      end else if (increment_sum > INCREMENT_MAX) begin
        increment <= '1;
      end else begin
        increment <= increment_sum[PHASE_BITS-1:0];
      end
    end
  end

  // phase of sample n+2, applied after the last window read of the slot
  logic [PHASE_BITS-1:0] phase_fraction;
  logic [PHASE_BITS:0]   phase_sum;
  logic                  phase_clock;

  assign phase_sum = {1'b0, phase_fraction} + {1'b0, increment};
  assign filter_branch = phase_fraction[PHASE_BITS-1:PHASE_BITS-5];

  pcc_clock_gate u_phase_gate (
    .clock(core_clk),
    .enable(restart | (slot_cycle == PHASE_CYCLE)),
    .test_enable(scan_en),
    .gated_clock(phase_clock)
  );

  always_ff @(posedge phase_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase_fraction <= '0;
      update_branch <= '0;
      update_carry <= 1'b0;
      nco_phase <= '0;
    end else if (restart) begin
      phase_fraction <= cfg_step;
      update_branch <= '0;
      update_carry <= 1'b0;
      nco_phase <= cfg_nco_freq;
    end else begin
      phase_fraction <= phase_sum[PHASE_BITS-1:0];
      update_branch <= filter_branch;
      update_carry <= phase_sum[PHASE_BITS];
      nco_phase <= nco_phase + cfg_nco_freq;
    end
  end

  // the advance pulse lasts one cycle, so its register runs on the free clock
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= ~restart & (slot_cycle == PHASE_CYCLE) & phase_sum[PHASE_BITS];
    end
  end

endmodule
