module pcc_canceller
  import pcc_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [SAMPLE_BITS-1:0]        rx_i,
  input  logic [SAMPLE_BITS-1:0]        rx_q,
  input  logic                          rx_valid,

  input  logic signed [SAMPLE_BITS-1:0] estimate_i,
  input  logic signed [SAMPLE_BITS-1:0] estimate_q,
  input  logic                          restart,
  input  logic                          pipeline_running,
  input  logic                          slot_ready,
  input  logic                          test_started,

  output logic                          sample_accept,
  output logic                          overrun_event,
  output logic                          saturation_event,
  output logic                          accepted_clipped,
  output logic signed [SAMPLE_BITS-1:0] residual_i,
  output logic signed [SAMPLE_BITS-1:0] residual_q,

  output logic [SAMPLE_BITS-1:0]        cancel_i,
  output logic [SAMPLE_BITS-1:0]        cancel_q,
  output logic                          cancel_valid
);

  localparam int DIFFERENCE_BITS = SAMPLE_BITS + 1;
  localparam logic signed [DIFFERENCE_BITS-1:0] SAMPLE_MAX = 2 ** (SAMPLE_BITS - 1) - 1;
  localparam logic signed [DIFFERENCE_BITS-1:0] SAMPLE_MIN = -(2 ** (SAMPLE_BITS - 1));

  function automatic logic signed [SAMPLE_BITS-1:0] saturate(input logic signed [DIFFERENCE_BITS-1:0] value);
    if (value > SAMPLE_MAX) begin
      saturate = SAMPLE_MAX[SAMPLE_BITS-1:0];
    end else if (value < SAMPLE_MIN) begin
      saturate = SAMPLE_MIN[SAMPLE_BITS-1:0];
    end else begin
      saturate = value[SAMPLE_BITS-1:0];
    end
  endfunction

  // port registers
  logic signed [SAMPLE_BITS-1:0] sample_i;
  logic signed [SAMPLE_BITS-1:0] sample_q;
  logic                          sample_valid;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_i <= rx_i;
      sample_q <= rx_q;
      sample_valid <= rx_valid;
    end
  end

  // slot acceptance, none once a memory test has started
  assign sample_accept = sample_valid & slot_ready & (pipeline_running | restart) & ~test_started;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_event <= 1'b0;
    end else begin
      overrun_event <= sample_valid & ~slot_ready & ~test_started;
    end
  end

  // subtract
  logic signed [SAMPLE_BITS-1:0]     subtrahend_i;
  logic signed [SAMPLE_BITS-1:0]     subtrahend_q;
  logic signed [DIFFERENCE_BITS-1:0] difference_i;
  logic signed [DIFFERENCE_BITS-1:0] difference_q;
  logic                              difference_valid;
  logic                              difference_accepted;

  // The estimate register still holds the old pipeline's value in the restart
  // cycle, so sample 0 arriving at the restart edge is cancelled with zero here.
  // A memory test passes the samples through with zero as well.
  assign subtrahend_i = (restart | test_started) ? '0 : estimate_i;
  assign subtrahend_q = (restart | test_started) ? '0 : estimate_q;

  logic                              difference_clock;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      difference_accepted <= 1'b0;
    end else begin
      difference_valid <= sample_valid;
      difference_accepted <= sample_accept;
    end
  end

  // data registers load once a sample, so each stage has its own clock gate
  pcc_clock_gate u_difference_gate (
    .clock(core_clk),
    .enable(sample_valid),
    .test_enable(scan_en),
    .gated_clock(difference_clock)
  );

  always_ff @(posedge difference_clock or negedge rst_n) begin
    if (!rst_n) begin
      difference_i <= '0;
      difference_q <= '0;
    end else begin
      difference_i <= DIFFERENCE_BITS'(sample_i) - DIFFERENCE_BITS'(subtrahend_i);
      difference_q <= DIFFERENCE_BITS'(sample_q) - DIFFERENCE_BITS'(subtrahend_q);
    end
  end

  // a difference outside the sample range is clipped below
  assign saturation_event = difference_valid &
                            ((difference_i[SAMPLE_BITS] != difference_i[SAMPLE_BITS-1]) |
                             (difference_q[SAMPLE_BITS] != difference_q[SAMPLE_BITS-1]));

  // SAT_HOLD: whether the last accepted sample clipped, taken from the difference
  // register in cycle 1 of its slot and held until the next accepted sample, so
  // that an overrun sample neither sets nor clears it
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_clipped <= 1'b0;
    end else if (difference_accepted) begin
      accepted_clipped <= saturation_event;
    end
  end

  // saturate
  logic signed [SAMPLE_BITS-1:0] saturated_i;
  logic signed [SAMPLE_BITS-1:0] saturated_q;
  logic                          saturated_valid;
  logic                          saturated_accepted;
  logic                          saturated_clock;
  logic                          cancel_clock;
  logic                          residual_clock;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_valid <= 1'b0;
      saturated_accepted <= 1'b0;
      cancel_valid <= 1'b0;
    end else begin
      saturated_valid <= difference_valid;
      saturated_accepted <= difference_accepted;
      cancel_valid <= saturated_valid;
    end
  end

  pcc_clock_gate u_saturated_gate (
    .clock(core_clk),
    .enable(difference_valid),
    .test_enable(scan_en),
    .gated_clock(saturated_clock)
  );

  always_ff @(posedge saturated_clock or negedge rst_n) begin
    if (!rst_n) begin
      saturated_i <= '0;
      saturated_q <= '0;
    end else begin
      saturated_i <= saturate(difference_i);
      saturated_q <= saturate(difference_q);
    end
  end

  // output registers
  pcc_clock_gate u_cancel_gate (
    .clock(core_clk),
    .enable(saturated_valid),
    .test_enable(scan_en),
    .gated_clock(cancel_clock)
  );

  always_ff @(posedge cancel_clock or negedge rst_n) begin
    if (!rst_n) begin
      cancel_i <= '0;
      cancel_q <= '0;
    end else begin
      cancel_i <= saturated_i;
      cancel_q <= saturated_q;
    end
  end

  // residual of the accepted sample, kept for the updater and the tracker
  pcc_clock_gate u_residual_gate (
    .clock(core_clk),
    .enable(saturated_accepted),
    .test_enable(scan_en),
    .gated_clock(residual_clock)
  );

  always_ff @(posedge residual_clock or negedge rst_n) begin
    if (!rst_n) begin
      residual_i <= '0;
      residual_q <= '0;
    end else begin
      residual_i <= saturated_i;
      residual_q <= saturated_q;
    end
  end

endmodule
