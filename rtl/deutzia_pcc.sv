module deutzia_pcc
  import pcc_pkg::*;
(
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        hclk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        hresetn,
  output logic        core_clk_out,

  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        rx_valid,
  output logic [11:0] cancel_i,
  output logic [11:0] cancel_q,
  output logic        cancel_valid,

  input  logic [3:0]  tx_symbol,
  input  logic        tx_sof,
  input  logic [4:0]  tx_modcod,
  input  logic        tx_valid,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic core_clk;
  logic ahb_clock;
  logic select_a;
  logic running_a;
  logic running_b;
  logic rst_n;
  logic ahb_reset_n;
  logic ahb_core_reset_n;

  // bus registers to the transfer
  logic [2:0]  control;
  logic [17:0] delay;
  logic [23:0] step;
  logic [15:0] nco_freq;
  logic [3:0]  mu_shift;
  logic [2:0]  err_shift;
  logic [4:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic        bank_write;
  logic [2:0]  status_clear;
  logic        tap_command;
  logic [9:0]  tap_command_index;
  logic        tap_command_write;
  logic [31:0] tap_write_data;
  logic        core_ready;
  logic [3:0]  status;
  logic [15:0] overruns;
  logic        saturated;
  logic [15:0] saturations;
  logic        tap_pending;
  logic [31:0] tap_result;
  logic        memory_start;
  logic [9:0]  memory_mask;
  logic [9:0]  memory_tested;
  logic [9:0]  memory_failed;
  logic        memory_started;
  logic        memory_running;
  logic        memory_done;
  logic        memory_failure_valid;
  logic [3:0]  memory_failure_macro;
  logic [10:0] memory_failure_address;
  logic [5:0]  memory_failure_bit;
  logic [19:0] memory_cycles;
  logic        memory_start_written;

  // configuration in the core
  logic        cfg_adapt;
  logic        cfg_track;
  logic        cfg_sat_hold;
  logic [17:0] cfg_delay;
  logic [23:0] cfg_step;
  logic [15:0] cfg_nco_freq;
  logic [3:0]  cfg_mu_shift;
  logic [2:0]  cfg_err_shift;
  logic [4:0]  cfg_kp_shift;
  logic [4:0]  cfg_ki_shift;
  logic        restart;

  // host tap access
  logic        tap_request;
  logic [9:0]  tap_request_index;
  logic        tap_request_write;
  logic [31:0] tap_request_data;
  logic        tap_done;
  logic [31:0] tap_read_data;

  // memory test
  logic                                          test_start;
  logic [MEMORY_MACROS-1:0]                      test_mask;
  logic                                          test_started;
  logic [MEMORY_MACROS-1:0]                      test_macro;
  logic                                          test_read;
  logic                                          test_write;
  logic [QUEUE_ADDRESS_BITS-1:0]                 test_address;
  logic [1:0]                                    test_pattern;
  logic [MEMORY_MACROS-1:0]                      check_macro;
  logic [1:0]                                    check_pattern;
  logic [MEMORY_MACROS-1:0]                      compare_fail;
  logic [MEMORY_MACROS-1:0][5:0]                 compare_bit;
  logic [QUEUE_BANKS-1:0][5:0]                   queue_compare_bit;
  logic [LANES-1:0][4:0]                         tap_compare_bit;
  logic [MEMORY_MACROS-1:0]                      test_tested;
  logic [MEMORY_MACROS-1:0]                      test_failed;
  logic                                          test_running;
  logic                                          test_done;
  logic                                          test_failure_valid;
  logic [3:0]                                    test_failure_macro;
  logic [QUEUE_ADDRESS_BITS-1:0]                 test_failure_address;
  logic [5:0]                                    test_failure_bit;
  logic [19:0]                                   test_cycles;

  // symbol path
  logic                                          queue_write;
  logic [QUEUE_BANK_BITS-1:0]                    queue_write_bank;
  logic [QUEUE_ADDRESS_BITS-1:0]                 queue_write_address;
  logic [QUEUE_WORD_BITS-1:0]                    queue_write_data;
  logic                                          queue_read;
  logic [QUEUE_BANK_BITS-1:0]                    queue_read_bank;
  logic [QUEUE_ADDRESS_BITS-1:0]                 queue_read_address;
  logic [QUEUE_WORD_BITS-1:0]                    queue_read_data;
  logic                                          queue_read_valid;
  logic                                          frame_store;
  logic [SYMBOL_INDEX_BITS-1:0]                  frame_start;
  logic [4:0]                                    frame_modcod;
  logic [SYMBOL_INDEX_BITS-1:0]                  symbol_count;
  logic                                          symbol_count_wrapped;
  logic [FRAME_GROUP_BITS-1:0]                   table_group;
  logic [FRAME_GROUP-1:0][SYMBOL_INDEX_BITS-1:0] table_start;
  logic [FRAME_GROUP-1:0][4:0]                   table_modcod;
  logic [FRAME_GROUP-1:0]                        table_lost;
  logic [FRAME_GROUP-1:0]                        table_valid;
  logic [FRAME_POINTER_BITS-1:0]                 table_write_pointer;
  logic [FRAME_POINTER_BITS-1:0]                 table_release_pointer;
  logic                                          overflow_event;
  logic [WINDOW*SYMBOL_BITS-1:0]                 window_i;
  logic [WINDOW*SYMBOL_BITS-1:0]                 window_q;
  logic [WINDOW-1:0]                             window_freeze;
  logic                                          window_valid;
  logic                                          advance;

  // sample engine
  logic                                 sample_accept;
  logic                                 overrun_event;
  logic                                 saturation_event;
  logic                                 accepted_clipped;
  logic                                 pipeline_running;
  logic                                 estimate_active;
  logic                                 update_active;
  logic                                 active;
  logic [4:0]                           filter_branch;
  logic [4:0]                           update_branch;
  logic                                 update_carry;
  logic [NCO_BITS-1:0]                  nco_phase;
  logic [SLOT_COUNT_BITS-1:0]           slot_cycle;
  logic                                 slot_ready;
  logic                                 slot_idle;
  logic signed [11:0]                   cosine;
  logic signed [11:0]                   sine;
  logic signed [SAMPLE_BITS-1:0]        estimate_i;
  logic signed [SAMPLE_BITS-1:0]        estimate_q;
  logic signed [SAMPLE_BITS-1:0]        residual_i;
  logic signed [SAMPLE_BITS-1:0]        residual_q;
  logic                                 filter_read;
  logic [TAP_ADDR_BITS-1:0]             filter_address;
  logic                                 update_read;
  logic [TAP_ADDR_BITS-1:0]             update_address;
  logic [LANES*TAP_WORD_BITS-1:0]       tap_lane_data;
  logic                                 tap_write;
  logic [TAP_ADDR_BITS-1:0]             tap_write_address;
  logic [LANES*TAP_WORD_BITS-1:0]       tap_write_lane_data;
  logic                                 taps_cleared;

  // the flow stitches the chains into these
  assign scan_out = 8'd0;

  // clock and reset structure
  pcc_clock_mux u_clock_mux (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .core_rst_n(core_rst_n),
    .select_a(select_a),
    .core_clk(core_clk),
    .ahb_clock(ahb_clock),
    .running_a(running_a),
    .running_b(running_b)
  );

  pcc_clock_buffer u_clock_out (
    .clock(core_clk),
    .buffered_clock(core_clk_out)
  );

  pcc_reset_sync u_core_reset (
    .clock(core_clk),
    .reset_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .reset_n_out(rst_n)
  );

  pcc_reset_sync u_ahb_reset (
    .clock(ahb_clock),
    .reset_n_in(hresetn),
    .scan_mode(scan_mode),
    .reset_n_out(ahb_reset_n)
  );

  pcc_reset_sync u_ahb_core_reset (
    .clock(ahb_clock),
    .reset_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .reset_n_out(ahb_core_reset_n)
  );

  // bus and register file
  pcc_ahb_slave u_ahb (
    .clock(ahb_clock),
    .reset_n(ahb_reset_n),
    .core_reset_n(ahb_core_reset_n),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .select_a(select_a),
    .running_a(running_a),
    .running_b(running_b),
    .control(control),
    .delay(delay),
    .step(step),
    .nco_freq(nco_freq),
    .mu_shift(mu_shift),
    .err_shift(err_shift),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .bank_write(bank_write),
    .status_clear(status_clear),
    .memory_start(memory_start),
    .memory_mask(memory_mask),
    .tap_command(tap_command),
    .tap_command_index(tap_command_index),
    .tap_command_write(tap_command_write),
    .tap_write_data(tap_write_data),
    .core_ready(core_ready),
    .status(status),
    .overruns(overruns),
    .saturated(saturated),
    .saturations(saturations),
    .memory_tested(memory_tested),
    .memory_failed(memory_failed),
    .memory_started(memory_started),
    .memory_running(memory_running),
    .memory_done(memory_done),
    .memory_failure_valid(memory_failure_valid),
    .memory_failure_macro(memory_failure_macro),
    .memory_failure_address(memory_failure_address),
    .memory_failure_bit(memory_failure_bit),
    .memory_cycles(memory_cycles),
    .memory_start_written(memory_start_written),
    .tap_pending(tap_pending),
    .tap_result(tap_result)
  );

  pcc_config_cdc u_cdc (
    .ahb_clock(ahb_clock),
    .ahb_reset_n(ahb_reset_n),
    .ahb_core_reset_n(ahb_core_reset_n),
    .control(control),
    .delay(delay),
    .step(step),
    .nco_freq(nco_freq),
    .mu_shift(mu_shift),
    .err_shift(err_shift),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .bank_write(bank_write),
    .status_clear(status_clear),
    .memory_start(memory_start),
    .memory_mask(memory_mask),
    .tap_command(tap_command),
    .tap_command_index(tap_command_index),
    .tap_command_write(tap_command_write),
    .tap_write_data(tap_write_data),
    .core_ready(core_ready),
    .status(status),
    .overruns(overruns),
    .saturated(saturated),
    .saturations(saturations),
    .memory_tested(memory_tested),
    .memory_failed(memory_failed),
    .memory_started(memory_started),
    .memory_running(memory_running),
    .memory_done(memory_done),
    .memory_failure_valid(memory_failure_valid),
    .memory_failure_macro(memory_failure_macro),
    .memory_failure_address(memory_failure_address),
    .memory_failure_bit(memory_failure_bit),
    .memory_cycles(memory_cycles),
    .memory_start_written(memory_start_written),
    .tap_pending(tap_pending),
    .tap_result(tap_result),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .slot_idle(slot_idle),
    .overrun_event(overrun_event),
    .saturation_event(saturation_event),
    .overflow_event(overflow_event),
    .active(active),
    .taps_cleared(taps_cleared),
    .test_started(test_started),
    .test_tested(test_tested),
    .test_failed(test_failed),
    .test_running(test_running),
    .test_done(test_done),
    .test_failure_valid(test_failure_valid),
    .test_failure_macro(test_failure_macro),
    .test_failure_address(test_failure_address),
    .test_failure_bit(test_failure_bit),
    .test_cycles(test_cycles),
    .test_start(test_start),
    .test_mask(test_mask),
    .cfg_adapt(cfg_adapt),
    .cfg_track(cfg_track),
    .cfg_sat_hold(cfg_sat_hold),
    .cfg_delay(cfg_delay),
    .cfg_step(cfg_step),
    .cfg_nco_freq(cfg_nco_freq),
    .cfg_mu_shift(cfg_mu_shift),
    .cfg_err_shift(cfg_err_shift),
    .cfg_kp_shift(cfg_kp_shift),
    .cfg_ki_shift(cfg_ki_shift),
    .restart(restart),
    .tap_request(tap_request),
    .tap_request_index(tap_request_index),
    .tap_request_write(tap_request_write),
    .tap_request_data(tap_request_data),
    .tap_done(tap_done),
    .tap_read_data(tap_read_data)
  );

  // symbol path
  pcc_writer u_writer (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .tx_symbol(tx_symbol),
    .tx_sof(tx_sof),
    .tx_modcod(tx_modcod),
    .tx_valid(tx_valid),
    .test_started(test_started),
    .queue_write(queue_write),
    .queue_write_bank(queue_write_bank),
    .queue_write_address(queue_write_address),
    .queue_write_data(queue_write_data),
    .frame_store(frame_store),
    .frame_start(frame_start),
    .frame_modcod(frame_modcod),
    .symbol_count(symbol_count),
    .symbol_count_wrapped(symbol_count_wrapped)
  );

  pcc_frame_table u_frame_table (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .store(frame_store),
    .store_start(frame_start),
    .store_modcod(frame_modcod),
    .release_pointer(table_release_pointer),
    .write_pointer(table_write_pointer),
    .overflow_event(overflow_event),
    .read_group(table_group),
    .read_start(table_start),
    .read_modcod(table_modcod),
    .read_lost(table_lost),
    .read_valid(table_valid)
  );

  pcc_queue u_queue (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_enable(queue_write),
    .write_bank(queue_write_bank),
    .write_address(queue_write_address),
    .write_data(queue_write_data),
    .read_request(queue_read),
    .read_bank(queue_read_bank),
    .read_address(queue_read_address),
    .read_data(queue_read_data),
    .read_valid(queue_read_valid),
    .test_select(test_started),
    .test_bank(test_macro[QUEUE_BANKS-1:0]),
    .test_read(test_read),
    .test_write(test_write),
    .test_address(test_address),
    .test_pattern(test_pattern),
    .check_bank(check_macro[QUEUE_BANKS-1:0]),
    .check_pattern(check_pattern),
    .compare_fail(compare_fail[QUEUE_BANKS-1:0]),
    .compare_bit(queue_compare_bit)
  );

  pcc_reader u_reader (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_delay(cfg_delay),
    .restart(restart),
    .advance(advance),
    .window_i(window_i),
    .window_q(window_q),
    .window_freeze(window_freeze),
    .window_valid(window_valid),
    .symbol_count(symbol_count),
    .symbol_count_wrapped(symbol_count_wrapped),
    .queue_read(queue_read),
    .queue_read_bank(queue_read_bank),
    .queue_read_address(queue_read_address),
    .queue_read_data(queue_read_data),
    .queue_read_valid(queue_read_valid),
    .table_group(table_group),
    .table_start(table_start),
    .table_modcod(table_modcod),
    .table_lost(table_lost),
    .table_valid(table_valid),
    .table_write_pointer(table_write_pointer),
    .table_release_pointer(table_release_pointer)
  );

  // sample engine
  pcc_tracker u_tracker (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_track(cfg_track),
    .cfg_step(cfg_step),
    .cfg_nco_freq(cfg_nco_freq),
    .cfg_kp_shift(cfg_kp_shift),
    .cfg_ki_shift(cfg_ki_shift),
    .restart(restart),
    .sample_accept(sample_accept),
    .slot_cycle(slot_cycle),
    .taps_cleared(taps_cleared),
    .window_valid(window_valid),
    .estimate_i(estimate_i),
    .estimate_q(estimate_q),
    .residual_i(residual_i),
    .residual_q(residual_q),
    .pipeline_running(pipeline_running),
    .estimate_active(estimate_active),
    .update_active(update_active),
    .active(active),
    .filter_branch(filter_branch),
    .update_branch(update_branch),
    .update_carry(update_carry),
    .nco_phase(nco_phase),
    .advance(advance)
  );

  pcc_estimator u_estimator (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sample_accept(sample_accept),
    .restart(restart),
    .estimate_active(estimate_active),
    .filter_branch(filter_branch),
    .nco_phase(nco_phase),
    .window_i(window_i),
    .window_q(window_q),
    .filter_read(filter_read),
    .filter_address(filter_address),
    .tap_read_data(tap_lane_data),
    .slot_cycle(slot_cycle),
    .slot_ready(slot_ready),
    .slot_idle(slot_idle),
    .cosine(cosine),
    .sine(sine),
    .estimate_i(estimate_i),
    .estimate_q(estimate_q)
  );

  pcc_canceller u_canceller (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rx_i(rx_i),
    .rx_q(rx_q),
    .rx_valid(rx_valid),
    .estimate_i(estimate_i),
    .estimate_q(estimate_q),
    .restart(restart),
    .pipeline_running(pipeline_running),
    .slot_ready(slot_ready),
    .test_started(test_started),
    .sample_accept(sample_accept),
    .overrun_event(overrun_event),
    .saturation_event(saturation_event),
    .accepted_clipped(accepted_clipped),
    .residual_i(residual_i),
    .residual_q(residual_q),
    .cancel_i(cancel_i),
    .cancel_q(cancel_q),
    .cancel_valid(cancel_valid)
  );

  pcc_updater u_updater (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .cfg_adapt(cfg_adapt),
    .cfg_sat_hold(cfg_sat_hold),
    .cfg_mu_shift(cfg_mu_shift),
    .cfg_err_shift(cfg_err_shift),
    .slot_cycle(slot_cycle),
    .residual_i(residual_i),
    .residual_q(residual_q),
    .accepted_clipped(accepted_clipped),
    .cosine(cosine),
    .sine(sine),
    .update_active(update_active),
    .update_branch(update_branch),
    .update_carry(update_carry),
    .window_i(window_i),
    .window_q(window_q),
    .window_freeze(window_freeze),
    .update_read(update_read),
    .update_address(update_address),
    .tap_read_data(tap_lane_data),
    .tap_write(tap_write),
    .tap_write_address(tap_write_address),
    .tap_write_data(tap_write_lane_data),
    .taps_cleared(taps_cleared)
  );

  pcc_tap_memory u_taps (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .filter_read(filter_read),
    .filter_address(filter_address),
    .update_read(update_read),
    .update_address(update_address),
    .read_data(tap_lane_data),
    .tap_write(tap_write),
    .tap_write_address(tap_write_address),
    .tap_write_data(tap_write_lane_data),
    .taps_cleared(taps_cleared),
    .tap_request(tap_request),
    .tap_request_index(tap_request_index),
    .tap_request_write(tap_request_write),
    .tap_request_data(tap_request_data),
    .tap_done(tap_done),
    .tap_read_data(tap_read_data),
    .scan_en(scan_en),
    .test_select(test_started),
    .test_lane(test_macro[QUEUE_BANKS +: LANES]),
    .test_read(test_read),
    .test_write(test_write),
    .test_address(test_address[TAP_ADDR_BITS-1:0]),
    .test_pattern(test_pattern),
    .check_lane(check_macro[QUEUE_BANKS +: LANES]),
    .check_pattern(check_pattern),
    .compare_fail(compare_fail[QUEUE_BANKS +: LANES]),
    .compare_bit(tap_compare_bit)
  );

  // memory test
  for (genvar macro = 0; macro < MEMORY_MACROS; macro++) begin : u_compare_bit
    if (macro < QUEUE_BANKS) begin : u_queue_bit
      assign compare_bit[macro] = queue_compare_bit[macro];
    end else if (macro < QUEUE_BANKS + LANES) begin : u_tap_bit
      assign compare_bit[macro] = {1'b0, tap_compare_bit[macro - QUEUE_BANKS]};
    end else begin : u_absent
      assign compare_bit[macro] = '0;
    end
  end

  if (LANES == 1) begin : u_absent_lane
    assign compare_fail[MEMORY_MACROS-1] = 1'b0;
  end

  pcc_memory_test u_memory_test (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(test_start),
    .start_mask(test_mask),
    .started(test_started),
    .access_macro(test_macro),
    .access_read(test_read),
    .access_write(test_write),
    .access_address(test_address),
    .access_pattern(test_pattern),
    .check_macro(check_macro),
    .check_pattern(check_pattern),
    .compare_fail(compare_fail),
    .compare_bit(compare_bit),
    .tested(test_tested),
    .failed(test_failed),
    .running(test_running),
    .done(test_done),
    .failure_valid(test_failure_valid),
    .failure_macro(test_failure_macro),
    .failure_address(test_failure_address),
    .failure_bit(test_failure_bit),
    .cycles(test_cycles)
  );

endmodule
