module readers_proof
  import pcc_pkg::*;
(
  input logic                          core_clk,
  input logic                          rst_n,

  // tracker
  input logic                          cfg_track,
  input logic [PHASE_BITS-1:0]         cfg_step,
  input logic [NCO_BITS-1:0]           cfg_nco_freq,
  input logic [4:0]                    cfg_kp_shift,
  input logic [4:0]                    cfg_ki_shift,
  input logic                          track_restart,
  input logic                          track_accept,
  input logic [SLOT_COUNT_BITS-1:0]    track_slot_cycle,
  input logic                          track_taps_cleared,
  input logic                          track_window_valid,
  input logic signed [SAMPLE_BITS-1:0] track_estimate_i,
  input logic signed [SAMPLE_BITS-1:0] track_estimate_q,
  input logic signed [SAMPLE_BITS-1:0] track_residual_i,
  input logic signed [SAMPLE_BITS-1:0] track_residual_q,

  // canceller
  input logic [SAMPLE_BITS-1:0]        rx_i,
  input logic [SAMPLE_BITS-1:0]        rx_q,
  input logic                          rx_valid,
  input logic signed [SAMPLE_BITS-1:0] cancel_estimate_i,
  input logic signed [SAMPLE_BITS-1:0] cancel_estimate_q,
  input logic                          cancel_restart,
  input logic                          cancel_running,
  input logic                          cancel_slot_ready,

  // estimator
  input logic                          estimate_accept,
  input logic                          estimate_restart,
  input logic                          estimate_active,
  input logic [4:0]                    filter_branch,
  input logic [NCO_BITS-1:0]           nco_phase,
  input logic [WINDOW*SYMBOL_BITS-1:0] window_i,
  input logic [WINDOW*SYMBOL_BITS-1:0] window_q,
  input logic [LANES*TAP_WORD_BITS-1:0] filter_data,

  // updater
  input logic                          cfg_adapt,
  input logic [3:0]                    cfg_mu_shift,
  input logic [2:0]                    cfg_err_shift,
  input logic [SLOT_COUNT_BITS-1:0]    update_slot_cycle,
  input logic signed [SAMPLE_BITS-1:0] update_residual_i,
  input logic signed [SAMPLE_BITS-1:0] update_residual_q,
  input logic signed [11:0]            update_cosine,
  input logic signed [11:0]            update_sine,
  input logic                          update_active,
  input logic [4:0]                    update_branch,
  input logic                          update_carry,
  input logic [WINDOW-1:0]             window_freeze,
  input logic [LANES*TAP_WORD_BITS-1:0] update_data
);

  proof_start u_start (
    .clock(core_clk),
    .reset_n(rst_n)
  );

  // tracker: estimate_active rises only with sample_accept
  logic track_active;
  logic track_active_sampled;

  pcc_tracker u_tracker (
    .core_clk, .rst_n, .scan_en(1'b0), .cfg_track, .cfg_step, .cfg_nco_freq, .cfg_kp_shift, .cfg_ki_shift,
    .restart(track_restart), .sample_accept(track_accept), .slot_cycle(track_slot_cycle),
    .taps_cleared(track_taps_cleared), .window_valid(track_window_valid),
    .estimate_i(track_estimate_i), .estimate_q(track_estimate_q),
    .residual_i(track_residual_i), .residual_q(track_residual_q),
    .pipeline_running(), .estimate_active(track_active), .update_active(), .active(),
    .filter_branch(), .update_branch(), .update_carry(), .nco_phase(), .advance()
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_active_sampled <= 1'b0;
    end else begin
      track_active_sampled <= track_active;
    end
  end

  always_comb begin
    active_rise : assert (track_accept || !track_active || track_active_sampled);
  end

  // canceller: a sample is accepted only in the last cycle of a slot
  logic cancel_accept;

  pcc_canceller u_canceller (
    .core_clk, .rst_n, .scan_en(1'b0), .rx_i, .rx_q, .rx_valid, .estimate_i(cancel_estimate_i), .estimate_q(cancel_estimate_q),
    .restart(cancel_restart), .pipeline_running(cancel_running), .slot_ready(cancel_slot_ready), .test_started(1'b0),
    .sample_accept(cancel_accept), .overrun_event(), .residual_i(), .residual_q(),
    .cancel_i(), .cancel_q(), .cancel_valid()
  );

  always_comb begin
    accept_at_slot_end : assert (!cancel_accept || cancel_slot_ready);
  end

  // estimator: the MAC lanes take tap data three cycles after a filter read
  logic                       filter_read;
  logic                       estimate_slot_ready;
  logic [2:0]                 filter_age;
  logic                       estimate_active_sampled;

  pcc_estimator u_estimator (
    .core_clk, .rst_n, .scan_en(1'b0), .sample_accept(estimate_accept), .restart(estimate_restart), .estimate_active,
    .filter_branch, .nco_phase, .window_i, .window_q, .filter_read, .filter_address(), .tap_read_data(filter_data),
    .slot_cycle(), .slot_ready(estimate_slot_ready), .slot_idle(), .cosine(), .sine(), .estimate_i(), .estimate_q()
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_age <= '0;
      estimate_active_sampled <= 1'b0;
    end else begin
      filter_age <= {filter_age[1:0], filter_read};
      estimate_active_sampled <= estimate_active;
    end
  end

  always_comb begin
    assume (!estimate_accept || estimate_slot_ready);
    assume (estimate_accept || !estimate_active || estimate_active_sampled);
  end

  logic [SLOT_COUNT_BITS-1:0] slot;

  assign slot = u_estimator.slot_count;

  always_comb begin
    product_after_read : assert (!u_estimator.product_load || filter_age[2]);
    slot_range : assert ((slot >= 1) && (slot <= SLOT_CYCLES));
    reads_in_flight : assert (!estimate_active_sampled || (slot > WORDS_PER_LANE + 2) ||
      ((slot >= 3) && filter_age[2]) || ((slot == 2) && filter_age[1]) || ((slot == 1) && filter_age[0]));
  end

  // updater: the write-back takes tap data three cycles after an update read
  logic       update_read;
  logic       tap_write;
  logic [2:0] update_age;

  pcc_updater u_updater (
    .core_clk, .rst_n, .cfg_adapt, .cfg_mu_shift, .cfg_err_shift, .slot_cycle(update_slot_cycle),
    .residual_i(update_residual_i), .residual_q(update_residual_q), .cosine(update_cosine), .sine(update_sine),
    .update_active, .update_branch, .update_carry, .window_i, .window_q, .window_freeze,
    .update_read, .update_address(), .tap_read_data(update_data), .tap_write, .tap_write_address(),
    .tap_write_data(), .taps_cleared()
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_age <= '0;
    end else begin
      update_age <= {update_age[1:0], update_read};
    end
  end

  always_comb begin
    write_after_read : assert (!tap_write || u_updater.clearing || update_age[2]);
    write_stages : assert ((u_updater.product_stage == update_age[0]) && (u_updater.round_stage == update_age[1]) &&
      (u_updater.write_stage == update_age[2]));
  end

endmodule
