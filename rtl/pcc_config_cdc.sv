module pcc_config_cdc (
  // bus side
  input  logic        ahb_clock,
  input  logic        ahb_reset_n,
  input  logic        ahb_core_reset_n,
  input  logic [2:0]  control,
  input  logic [17:0] delay,
  input  logic [23:0] step,
  input  logic [15:0] nco_freq,
  input  logic [3:0]  mu_shift,
  input  logic [2:0]  err_shift,
  input  logic [4:0]  kp_shift,
  input  logic [4:0]  ki_shift,
  input  logic        bank_write,
  input  logic [2:0]  status_clear,
  input  logic        memory_start,
  input  logic [9:0]  memory_mask,
  input  logic        tap_command,
  input  logic [9:0]  tap_command_index,
  input  logic        tap_command_write,
  input  logic [31:0] tap_write_data,
  output logic        core_ready,
  output logic [3:0]  status,
  output logic [15:0] overruns,
  output logic        saturated,
  output logic [15:0] saturations,
  output logic [9:0]  memory_tested,
  output logic [9:0]  memory_failed,
  output logic        memory_started,
  output logic        memory_running,
  output logic        memory_done,
  output logic        memory_failure_valid,
  output logic [3:0]  memory_failure_macro,
  output logic [10:0] memory_failure_address,
  output logic [5:0]  memory_failure_bit,
  output logic [19:0] memory_cycles,
  output logic        memory_start_written,
  output logic        tap_pending,
  output logic [31:0] tap_result,
  input  logic        scan_en,

  // core side
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        slot_idle,
  input  logic        overrun_event,
  input  logic        saturation_event,
  input  logic        overflow_event,
  input  logic        active,
  input  logic        taps_cleared,
  input  logic        test_started,
  input  logic [9:0]  test_tested,
  input  logic [9:0]  test_failed,
  input  logic        test_running,
  input  logic        test_done,
  input  logic        test_failure_valid,
  input  logic [3:0]  test_failure_macro,
  input  logic [10:0] test_failure_address,
  input  logic [5:0]  test_failure_bit,
  input  logic [19:0] test_cycles,
  output logic        test_start,
  output logic [9:0]  test_mask,
  output logic        cfg_adapt,
  output logic        cfg_track,
  output logic        cfg_sat_hold,
  output logic [17:0] cfg_delay,
  output logic [23:0] cfg_step,
  output logic [15:0] cfg_nco_freq,
  output logic [3:0]  cfg_mu_shift,
  output logic [2:0]  cfg_err_shift,
  output logic [4:0]  cfg_kp_shift,
  output logic [4:0]  cfg_ki_shift,
  output logic        restart,
  output logic        tap_request,
  output logic [9:0]  tap_request_index,
  output logic        tap_request_write,
  output logic [31:0] tap_request_data,
  input  logic        tap_done,
  input  logic [31:0] tap_read_data
);

  typedef struct packed {
    logic [2:0]  control;
    logic [17:0] delay;
    logic [23:0] step;
    logic [15:0] nco_freq;
    logic [3:0]  mu_shift;
    logic [2:0]  err_shift;
    logic [4:0]  kp_shift;
    logic [4:0]  ki_shift;
  } bank_t;

  localparam bank_t BANK_RESET = '{
    control: 3'd0,
    delay: 18'd2048,
    step: 24'h80_0000,
    nco_freq: 16'd0,
    mu_shift: 4'd12,
    err_shift: 3'd4,
    kp_shift: 5'd20,
    ki_shift: 5'd28
  };

  localparam int MEMORY_STATUS_BITS = 10 + 10 + 3 + 1 + 4 + 11 + 6 + 20;
  localparam int STATUS_BITS = 4 + 16 + 1 + 16 + MEMORY_STATUS_BITS;

  typedef enum logic [1:0] {
    TAP_IDLE,
    TAP_WAIT,
    TAP_ACKNOWLEDGE
  } tap_state_t;

  // a handshake restarts when either domain resets
  logic link_reset_n;

  assign link_reset_n = ahb_reset_n & ahb_core_reset_n;

  // configuration bank
  logic       bank_pending;
  logic [2:0] clear_pending;
  logic       start_pending;
  logic       bank_request;
  logic       bank_acknowledge_hclk;
  logic       bank_acknowledged;
  bank_t      bank_send;
  logic [2:0] clear_send;
  logic       start_send;
  logic [9:0] mask_send;
  logic       bank_start;

  logic       bank_request_core;
  logic       bank_request_seen;
  logic       bank_capture;
  bank_t      bank_hold;
  logic       bank_held;
  logic       bank_first;
  bank_t      bank_applied;
  logic       bank_apply;
  logic       hold_clock;
  logic       apply_clock;

  // the acknowledge reads high until a real low has been synchronized
  pcc_sync #(
    .RESET_VALUE(1'b1)
  ) u_bank_acknowledge (
    .clock(ahb_clock),
    .reset_n(link_reset_n),
    .data_in(bank_request_core),
    .data_out(bank_acknowledge_hclk)
  );

  assign bank_start = bank_pending & ~bank_request & ~bank_acknowledge_hclk;

  always_ff @(posedge ahb_clock or negedge link_reset_n) begin
    if (!link_reset_n) begin
      bank_pending <= 1'b1;
      clear_pending <= 3'd0;
      start_pending <= 1'b0;
      bank_request <= 1'b0;
      bank_acknowledged <= 1'b0;
    end else begin
      if (bank_start) begin
        bank_request <= 1'b1;
        clear_pending <= status_clear;
        start_pending <= memory_start;
        bank_pending <= bank_write | (status_clear != 3'd0) | memory_start;
      end else begin
        clear_pending <= clear_pending | status_clear;
        start_pending <= start_pending | memory_start;
        bank_pending <= bank_pending | bank_write | (status_clear != 3'd0) | memory_start;
      end

      if (bank_request & bank_acknowledge_hclk) begin
        bank_request <= 1'b0;
        bank_acknowledged <= 1'b1;
      end
    end
  end

  // host tap accesses stop at a START write, before the core's status shows it
  always_ff @(posedge ahb_clock or negedge link_reset_n) begin
    if (!link_reset_n) begin
      memory_start_written <= 1'b0;
    end else if (memory_start) begin
      memory_start_written <= 1'b1;
    end
  end

  // held through a bus reset so that a late capture still sees stable data
  // The held words load only when a transfer starts, so their clocks are gated.
  logic send_clock;

  pcc_clock_gate u_send_gate (
    .clock(ahb_clock),
    .enable(bank_start),
    .test_enable(scan_en),
    .gated_clock(send_clock)
  );

  always_ff @(posedge send_clock or negedge ahb_core_reset_n) begin
    if (!ahb_core_reset_n) begin
      bank_send <= BANK_RESET;
      clear_send <= 3'd0;
      start_send <= 1'b0;
      mask_send <= '0;
    end else begin
      bank_send <= {control, delay, step, nco_freq, mu_shift, err_shift, kp_shift, ki_shift};
      clear_send <= clear_pending;
      start_send <= start_pending;
      mask_send <= memory_mask;
    end
  end

  // the synchronized request is the acknowledge, which saves a core cycle on each phase
  pcc_sync u_bank_request (
    .clock(core_clk),
    .reset_n(rst_n),
    .data_in(bank_request),
    .data_out(bank_request_core)
  );

  // a memory test keeps every later bank from the pipeline until the core reset
  assign bank_capture = bank_request_core & ~bank_request_seen;
  assign bank_apply = bank_held & slot_idle & ~test_started;
  assign test_start = bank_capture & start_send;
  assign test_mask = mask_send;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_request_seen <= 1'b0;
      bank_held <= 1'b0;
      bank_first <= 1'b1;
      restart <= 1'b0;
    end else begin
      bank_request_seen <= bank_request_core;
      restart <= 1'b0;

      // apply between slots
      if (bank_apply) begin
        bank_held <= 1'b0;
        bank_first <= 1'b0;
        restart <= bank_first | (bank_hold.delay != bank_applied.delay);
      end

      if (bank_capture) begin
        bank_held <= 1'b1;
      end
    end
  end

  pcc_clock_gate u_hold_gate (
    .clock(core_clk),
    .enable(bank_capture),
    .test_enable(scan_en),
    .gated_clock(hold_clock)
  );

  always_ff @(posedge hold_clock or negedge rst_n) begin
    if (!rst_n) begin
      bank_hold <= BANK_RESET;
    end else begin
      bank_hold <= bank_send;
    end
  end

  pcc_clock_gate u_apply_gate (
    .clock(core_clk),
    .enable(bank_apply),
    .test_enable(scan_en),
    .gated_clock(apply_clock)
  );

  always_ff @(posedge apply_clock or negedge rst_n) begin
    if (!rst_n) begin
      bank_applied <= BANK_RESET;
    end else begin
      bank_applied <= bank_hold;
    end
  end

  assign cfg_adapt = bank_applied.control[0];
  assign cfg_track = bank_applied.control[1];
  assign cfg_sat_hold = bank_applied.control[2];
  assign cfg_delay = bank_applied.delay;
  assign cfg_step = bank_applied.step;
  assign cfg_nco_freq = bank_applied.nco_freq;
  assign cfg_mu_shift = bank_applied.mu_shift;
  assign cfg_err_shift = bank_applied.err_shift;
  assign cfg_kp_shift = bank_applied.kp_shift;
  assign cfg_ki_shift = bank_applied.ki_shift;

  // status bank
  logic                   overrun_sticky;
  logic                   overflow_sticky;
  logic [15:0]            overrun_count;
  logic                   saturated_sticky;
  logic [15:0]            saturation_count;
  logic [STATUS_BITS-1:0] status_now;
  logic [STATUS_BITS-1:0] status_send;
  logic                   status_force;
  logic                   status_request;
  logic                   status_acknowledge_core;
  logic                   status_start;

  logic                   status_request_hclk;
  logic                   status_valid;

  // an event in the same cycle wins over the clear
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_sticky <= 1'b0;
      overflow_sticky <= 1'b0;
      saturated_sticky <= 1'b0;
    end else begin
      overrun_sticky <= (overrun_sticky & ~(bank_capture & clear_send[0])) | overrun_event;
      overflow_sticky <= (overflow_sticky & ~(bank_capture & clear_send[1])) | overflow_event;
      saturated_sticky <= (saturated_sticky & ~(bank_capture & clear_send[2])) | saturation_event;
    end
  end

  // counts that stop at all ones
  logic overrun_clock;
  logic saturation_clock;

  pcc_clock_gate u_overrun_gate (
    .clock(core_clk),
    .enable(overrun_event & (overrun_count != 16'hFFFF)),
    .test_enable(scan_en),
    .gated_clock(overrun_clock)
  );

  always_ff @(posedge overrun_clock or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= 16'd0;
    end else begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

  pcc_clock_gate u_saturation_gate (
    .clock(core_clk),
    .enable(saturation_event & (saturation_count != 16'hFFFF)),
    .test_enable(scan_en),
    .gated_clock(saturation_clock)
  );

  always_ff @(posedge saturation_clock or negedge rst_n) begin
    if (!rst_n) begin
      saturation_count <= 16'd0;
    end else begin
      saturation_count <= saturation_count + 16'd1;
    end
  end

  assign status_now = {test_cycles, test_failure_bit, test_failure_address, test_failure_macro, test_failure_valid,
                       test_done, test_running, test_started, test_failed, test_tested,
                       saturation_count, saturated_sticky, overrun_count, taps_cleared, active, overflow_sticky, overrun_sticky};

  pcc_sync #(
    .RESET_VALUE(1'b1)
  ) u_status_acknowledge (
    .clock(core_clk),
    .reset_n(rst_n),
    .data_in(status_request_hclk),
    .data_out(status_acknowledge_core)
  );

  assign status_start = ((status_now != status_send) | status_force) & ~status_request & ~status_acknowledge_core;

  // every bank that arrives asks for a fresh status, which refills the bus copy after a bus reset
  logic status_send_clock;

  pcc_clock_gate u_status_send_gate (
    .clock(core_clk),
    .enable(status_start),
    .test_enable(scan_en),
    .gated_clock(status_send_clock)
  );

  always_ff @(posedge status_send_clock or negedge rst_n) begin
    if (!rst_n) begin
      status_send <= '0;
    end else begin
      status_send <= status_now;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_force <= 1'b0;
      status_request <= 1'b0;
    end else begin
      if (status_start) begin
        status_request <= 1'b1;
      end else if (status_request & status_acknowledge_core) begin
        status_request <= 1'b0;
      end

      if (bank_capture) begin
        status_force <= 1'b1;
      end else if (status_start) begin
        status_force <= 1'b0;
      end
    end
  end

  // the bus copy loads while the request is up, the data being stable then
  pcc_sync u_status_request (
    .clock(ahb_clock),
    .reset_n(link_reset_n),
    .data_in(status_request),
    .data_out(status_request_hclk)
  );

  logic status_copy_clock;

  pcc_clock_gate u_status_copy_gate (
    .clock(ahb_clock),
    .enable(status_request_hclk),
    .test_enable(scan_en),
    .gated_clock(status_copy_clock)
  );

  always_ff @(posedge status_copy_clock or negedge link_reset_n) begin
    if (!link_reset_n) begin
      status_valid <= 1'b0;
      status <= 4'd0;
      overruns <= 16'd0;
      saturated <= 1'b0;
      saturations <= 16'd0;
      memory_tested <= '0;
      memory_failed <= '0;
      memory_started <= 1'b0;
      memory_running <= 1'b0;
      memory_done <= 1'b0;
      memory_failure_valid <= 1'b0;
      memory_failure_macro <= '0;
      memory_failure_address <= '0;
      memory_failure_bit <= '0;
      memory_cycles <= '0;
    end else begin
      {memory_cycles, memory_failure_bit, memory_failure_address, memory_failure_macro, memory_failure_valid,
       memory_done, memory_running, memory_started, memory_failed, memory_tested,
       saturations, saturated, overruns, status} <= status_send;
      status_valid <= 1'b1;
    end
  end

  assign core_ready = bank_acknowledged & status_valid;

  // host tap access
  logic        tap_send_request;
  logic        tap_acknowledge_hclk;
  logic        tap_complete;
  logic        tap_request_core;
  logic        tap_acknowledge;
  logic        tap_dropped;
  logic [31:0] tap_read_hold;
  tap_state_t  tap_state;

  pcc_sync #(
    .RESET_VALUE(1'b1)
  ) u_tap_acknowledge (
    .clock(ahb_clock),
    .reset_n(link_reset_n),
    .data_in(tap_acknowledge),
    .data_out(tap_acknowledge_hclk)
  );

  assign tap_complete = tap_send_request & tap_acknowledge_hclk;

  always_ff @(posedge ahb_clock or negedge link_reset_n) begin
    if (!link_reset_n) begin
      tap_pending <= 1'b0;
      tap_send_request <= 1'b0;
    end else begin
      if (tap_command) begin
        tap_pending <= 1'b1;
      end else if (tap_complete) begin
        tap_pending <= 1'b0;
      end

      if (tap_complete) begin
        tap_send_request <= 1'b0;
      end else if (tap_pending & ~tap_acknowledge_hclk) begin
        tap_send_request <= 1'b1;
      end
    end
  end

  // held through a bus reset, as the bank is
  logic command_clock;
  logic result_clock;
  logic read_hold_clock;

  pcc_clock_gate u_command_gate (
    .clock(ahb_clock),
    .enable(tap_command),
    .test_enable(scan_en),
    .gated_clock(command_clock)
  );

  always_ff @(posedge command_clock or negedge ahb_core_reset_n) begin
    if (!ahb_core_reset_n) begin
      tap_request_index <= 10'd0;
      tap_request_write <= 1'b0;
      tap_request_data <= 32'd0;
    end else begin
      tap_request_index <= tap_command_index;
      tap_request_write <= tap_command_write;
      tap_request_data <= tap_write_data;
    end
  end

  pcc_clock_gate u_result_gate (
    .clock(ahb_clock),
    .enable(tap_complete & ~tap_request_write),
    .test_enable(scan_en),
    .gated_clock(result_clock)
  );

  always_ff @(posedge result_clock or negedge ahb_reset_n) begin
    if (!ahb_reset_n) begin
      tap_result <= 32'd0;
    end else begin
      tap_result <= tap_read_hold;
    end
  end

  pcc_sync u_tap_request (
    .clock(core_clk),
    .reset_n(rst_n),
    .data_in(tap_send_request),
    .data_out(tap_request_core)
  );

  pcc_clock_gate u_read_hold_gate (
    .clock(core_clk),
    .enable((tap_state == TAP_WAIT) & tap_done),
    .test_enable(scan_en),
    .gated_clock(read_hold_clock)
  );

  always_ff @(posedge read_hold_clock or negedge rst_n) begin
    if (!rst_n) begin
      tap_read_hold <= 32'd0;
    end else begin
      tap_read_hold <= tap_read_data;
    end
  end

  // a request dropped by a bus reset finishes without an acknowledge
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_state <= TAP_IDLE;
      tap_request <= 1'b0;
      tap_acknowledge <= 1'b0;
      tap_dropped <= 1'b0;
    end else begin
      tap_request <= 1'b0;
      case (tap_state)
        TAP_IDLE: begin
          tap_dropped <= 1'b0;
          if (tap_request_core) begin
            tap_request <= 1'b1;
            tap_state <= TAP_WAIT;
          end
        end
        TAP_WAIT: begin
          if (!tap_request_core) begin
            tap_dropped <= 1'b1;
          end
          if (tap_done) begin
            if (tap_dropped | ~tap_request_core) begin
              tap_state <= TAP_IDLE;
            end else begin
              tap_acknowledge <= 1'b1;
              tap_state <= TAP_ACKNOWLEDGE;
            end
          end
        end
        TAP_ACKNOWLEDGE: begin
          if (!tap_request_core) begin
            tap_acknowledge <= 1'b0;
            tap_state <= TAP_IDLE;
          end
        end
        default: begin
          tap_state <= TAP_IDLE;
        end
      endcase
    end
  end

endmodule
