module lms_rounding_tb;
  import pcc_model_pkg::*;

  localparam int SYMBOLS = 120000;
  localparam int FRAME_LENGTH = 2000;
  localparam int DELAY = 100;
  localparam int MEASURE_SAMPLES = 40000;

  int frame_modcods[6] = '{4, 13, 19, 22, 1, 16};
  int unsigned seed;
  bit failed = 0;

  function automatic int next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return int'(seed);
  endfunction

  // echo path, a windowed sinc sampled at each branch
  function automatic void echo_taps(pipeline echo);
    real distance;
    real shape;
    for (int b = 0; b < BRANCHES; b++)
      for (int k = 0; k < TAPS; k++) begin
        distance = real'(k) - 10.0 - real'(b) / 32.0;
        if (distance == 0.0) shape = 1.0;
        else shape = $sin(3.14159265 * distance) / (3.14159265 * distance);
        shape = shape * (0.5 + 0.5 * $cos(3.14159265 * distance / 12.0));
        if (distance < -12.0 || distance > 12.0) shape = 0.0;
        echo.tap_i[b][k] = int'(8192.0 * 1.6 * shape);
        echo.tap_q[b][k] = int'(8192.0 * -0.9 * shape);
      end
  endfunction

  // residual echo power against echo power over the last samples, in dB
  function automatic real residual_db(bit truncate, int mu_shift, int err_shift);
    symbol_store store;
    pipeline echo;
    pipeline canceller;
    bank_t bank;
    int rx_i;
    int rx_q;
    int out_i;
    int out_q;
    int unused_i;
    int unused_q;
    int written;
    int samples;
    real echo_power;
    real residual_power;

    seed = 32'h1234_5678;
    store = new();
    echo = new();
    canceller = new();
    canceller.truncate_step = truncate;
    echo_taps(echo);

    bank = reset_bank();
    bank.adapt = 1;
    bank.delay = DELAY;
    bank.nco_freq = 23;
    bank.mu_shift = mu_shift;
    bank.err_shift = err_shift;

    written = 0;
    for (int i = 0; i < DELAY + 200; i++) begin
      void'(store.push(next_random() & 15, written % FRAME_LENGTH == 0,
                       frame_modcods[(written / FRAME_LENGTH) % 6], -1));
      written++;
    end
    echo.clear_done = 1;
    canceller.clear_done = 1;
    void'(canceller.take_bank(store, bank, 0, store.count));
    bank.adapt = 0;
    void'(echo.take_bank(store, bank, 0, store.count));

    // two samples a symbol, the echo taken from a pipeline that holds the true taps
    echo_power = 0.0;
    residual_power = 0.0;
    samples = 2 * (SYMBOLS - DELAY - 200);
    for (int s = 0; s < samples; s++) begin
      if (s % 2 == 0) begin
        void'(store.push(next_random() & 15, written % FRAME_LENGTH == 0,
                         frame_modcods[(written / FRAME_LENGTH) % 6], canceller.p_next));
        written++;
      end
      rx_i = echo.est_this_i + next_random() % 2;
      rx_q = echo.est_this_q + next_random() % 2;
      echo.sample(store, 0, 0, unused_i, unused_q);
      canceller.sample(store, rx_i, rx_q, out_i, out_q);
      if (s >= samples - MEASURE_SAMPLES) begin
        echo_power += real'(rx_i * rx_i + rx_q * rx_q);
        residual_power += real'(out_i * out_i + out_q * out_q);
      end
    end
    if (canceller.reader_fault) begin
      $display("reader within 48 symbols of the writer at %0d", canceller.reader_fault_index);
      failed = 1;
    end
    return 10.0 * $log10((residual_power + 1.0) / echo_power);
  endfunction

  task automatic compare(int mu_shift, int err_shift, real limit_db);
    real rounded;
    real truncated;
    rounded = residual_db(0, mu_shift, err_shift);
    truncated = residual_db(1, mu_shift, err_shift);
    $display("MU_SHIFT %0d, ERR_SHIFT %0d, %0d symbols: rounding %0.1f dB, truncation %0.1f dB",
             mu_shift, err_shift, SYMBOLS, rounded, truncated);
    if (rounded > limit_db) begin
      $display("rounding leaves more than %0.1f dB of the echo", limit_db);
      failed = 1;
    end
    if (rounded >= truncated) begin
      $display("rounding does no better than truncation");
      failed = 1;
    end
  endtask

  // the reset step shift, where adaptation still works, and the largest one, where a
  // rounded step never moves a tap
  initial begin
    compare(12, 0, -30.0);
    compare(15, 0, 0.5);
    if (failed) $fatal(1, "LMS rounding check failed");
    $display("LMS rounding check passed");
    $finish;
  end

endmodule
