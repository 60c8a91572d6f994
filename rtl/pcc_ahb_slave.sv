module pcc_ahb_slave (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        core_reset_n,
  input  logic        scan_en,

  // bus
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

  // clock select
  output logic        select_a,
  input  logic        running_a,
  input  logic        running_b,

  // configuration bank
  output logic [2:0]  control,
  output logic [17:0] delay,
  output logic [23:0] step,
  output logic [15:0] nco_freq,
  output logic [3:0]  mu_shift,
  output logic [2:0]  err_shift,
  output logic [4:0]  kp_shift,
  output logic [4:0]  ki_shift,
  output logic        bank_write,
  output logic [2:0]  status_clear,

  // memory test
  output logic        memory_start,
  output logic [9:0]  memory_mask,

  // tap access
  output logic        tap_command,
  output logic [9:0]  tap_command_index,
  output logic        tap_command_write,
  output logic [31:0] tap_write_data,

  // core state
  input  logic        core_ready,
  input  logic [3:0]  status,
  input  logic [15:0] overruns,
  input  logic        saturated,
  input  logic [15:0] saturations,
  input  logic [9:0]  memory_tested,
  input  logic [9:0]  memory_failed,
  input  logic        memory_started,
  input  logic        memory_running,
  input  logic        memory_done,
  input  logic        memory_failure_valid,
  input  logic [3:0]  memory_failure_macro,
  input  logic [10:0] memory_failure_address,
  input  logic [5:0]  memory_failure_bit,
  input  logic [19:0] memory_cycles,
  input  logic        memory_start_written,
  input  logic        tap_pending,
  input  logic [31:0] tap_result
);

  import pcc_pkg::*;

  localparam logic [4:0] REGISTER_ID = 5'd0;
  localparam logic [4:0] REGISTER_CONTROL = 5'd1;
  localparam logic [4:0] REGISTER_DELAY = 5'd2;
  localparam logic [4:0] REGISTER_STEP = 5'd3;
  localparam logic [4:0] REGISTER_NCO_FREQ = 5'd4;
  localparam logic [4:0] REGISTER_GAINS = 5'd5;
  localparam logic [4:0] REGISTER_CLOCK_SELECT = 5'd6;
  localparam logic [4:0] REGISTER_STATUS = 5'd7;
  localparam logic [4:0] REGISTER_IRQ_ENABLE = 5'd8;
  localparam logic [4:0] REGISTER_OVERRUNS = 5'd9;
  localparam logic [4:0] REGISTER_TAP_COMMAND = 5'd10;
  localparam logic [4:0] REGISTER_TAP_WRITE_DATA = 5'd11;
  localparam logic [4:0] REGISTER_TAP_READ_DATA = 5'd12;
  localparam logic [4:0] REGISTER_SATURATIONS = 5'd13;
  localparam logic [4:0] REGISTER_MEMORY_TEST = 5'd14;
  localparam logic [4:0] REGISTER_MEMORY_STATUS = 5'd15;
  localparam logic [4:0] REGISTER_MEMORY_FAILURE = 5'd16;
  localparam logic [4:0] REGISTER_MEMORY_CYCLES = 5'd17;

  localparam logic [31:0] IDENTIFIER = 32'h5043_0004;

  logic        transfer;
  logic [4:0]  index;
  logic        mapped;
  logic        read_only;
  logic        core_state;
  logic        select_change;
  logic        select_busy;
  logic        tap_busy;
  logic        tap_stopped;
  logic        failed;

  logic        write_phase;
  logic        read_phase;
  logic [4:0]  write_index;
  logic [4:0]  read_index;
  logic        error_first;
  logic        error_second;

  logic        busy;
  logic        running_a_hclk;
  logic        running_b_hclk;
  logic [2:0]  irq_enable;
  logic [9:0]  command_index;
  logic        command_write;
  logic [17:0] delay_written;
  logic [31:0] read_value;
  logic        write_clock;

  // address phase
  assign transfer = hsel & hready & htrans[1];
  assign index = haddr[6:2];
  assign mapped = (haddr[11:7] == 5'd0) & (haddr[1:0] == 2'd0) & (index <= REGISTER_MEMORY_CYCLES);

  assign read_only = (index == REGISTER_ID) | (index == REGISTER_OVERRUNS) | (index == REGISTER_TAP_READ_DATA) |
                     (index == REGISTER_SATURATIONS) | (index == REGISTER_MEMORY_STATUS) | (index == REGISTER_MEMORY_FAILURE) |
                     (index == REGISTER_MEMORY_CYCLES);

  assign core_state = (index == REGISTER_STATUS) | (index == REGISTER_OVERRUNS) | (index == REGISTER_TAP_COMMAND) | (index == REGISTER_TAP_READ_DATA) |
                      (index == REGISTER_SATURATIONS) | (index == REGISTER_MEMORY_TEST) | (index == REGISTER_MEMORY_STATUS) |
                      (index == REGISTER_MEMORY_FAILURE) | (index == REGISTER_MEMORY_CYCLES);

  // a write still in its data phase counts as already done
  assign select_change = write_phase & (write_index == REGISTER_CLOCK_SELECT) & (hwdata[0] != select_a);
  assign select_busy = busy | select_change;
  assign tap_busy = tap_pending | tap_command;
  assign tap_stopped = memory_start_written | memory_started | memory_start;

  always_comb begin
    failed = ~mapped;
    if (hsize != 3'd2) begin
      failed = 1'b1;
    end
    if (hwrite & read_only) begin
      failed = 1'b1;
    end
    if (core_state & ~core_ready) begin
      failed = 1'b1;
    end
    if (hwrite & (index == REGISTER_CLOCK_SELECT) & select_busy) begin
      failed = 1'b1;
    end
    if (hwrite & (index == REGISTER_TAP_COMMAND) & tap_busy) begin
      failed = 1'b1;
    end
    if (((index == REGISTER_TAP_COMMAND) | (index == REGISTER_TAP_READ_DATA)) & tap_stopped) begin
      failed = 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_phase <= 1'b0;
      read_phase <= 1'b0;
      write_index <= 5'd0;
      read_index <= 5'd0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      write_phase <= transfer & hwrite & ~failed;
      read_phase <= transfer & ~hwrite & ~failed;
      error_first <= transfer & failed;
      error_second <= error_first;
      if (transfer) begin
        write_index <= index;
        read_index <= index;
      end
    end
  end

  assign hreadyout = ~error_first;
  assign hresp = error_first | error_second;

  // data phase writes
  always_comb begin
    delay_written = hwdata[17:0];
    if (hwdata < 32'(DELAY_MIN)) begin
      delay_written = 18'(DELAY_MIN);
    end
    if (hwdata > 32'(DELAY_MAX)) begin
      delay_written = 18'(DELAY_MAX);
    end
  end

  // the register file loads only in the data phase of a write
  pcc_clock_gate u_write_gate (
    .clock(clock),
    .enable(write_phase),
    .test_enable(scan_en),
    .gated_clock(write_clock)
  );

  always_ff @(posedge write_clock or negedge reset_n) begin
    if (!reset_n) begin
      control <= 3'd0;
      delay <= 18'd2048;
      step <= 24'h80_0000;
      nco_freq <= 16'd0;
      mu_shift <= 4'd12;
      err_shift <= 3'd4;
      kp_shift <= 5'd20;
      ki_shift <= 5'd28;
      irq_enable <= 3'd0;
      command_index <= 10'd0;
      command_write <= 1'b0;
      tap_write_data <= 32'd0;
      memory_mask <= 10'h3FF;
    end else begin
      case (write_index)
        REGISTER_CONTROL: begin
          control <= hwdata[2:0];
        end
        REGISTER_DELAY: begin
          delay <= delay_written;
        end
        REGISTER_STEP: begin
          step <= hwdata[23:0];
        end
        REGISTER_NCO_FREQ: begin
          nco_freq <= hwdata[15:0];
        end
        REGISTER_GAINS: begin
          mu_shift <= hwdata[3:0];
          err_shift <= hwdata[6:4];
          kp_shift <= hwdata[12:8];
          ki_shift <= hwdata[20:16];
        end
        REGISTER_IRQ_ENABLE: begin
          irq_enable <= hwdata[2:0];
        end
        REGISTER_TAP_COMMAND: begin
          command_index <= hwdata[9:0];
          command_write <= hwdata[16];
        end
        REGISTER_TAP_WRITE_DATA: begin
          tap_write_data <= hwdata;
        end
        REGISTER_MEMORY_TEST: begin
          memory_mask <= hwdata[9:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign bank_write = write_phase & (write_index >= REGISTER_CONTROL) & (write_index <= REGISTER_GAINS);
  assign status_clear = (write_phase & (write_index == REGISTER_STATUS)) ? {hwdata[4], hwdata[1:0]} : 3'd0;
  assign tap_command = write_phase & (write_index == REGISTER_TAP_COMMAND);
  assign tap_command_index = hwdata[9:0];
  assign tap_command_write = hwdata[16];
  assign memory_start = write_phase & (write_index == REGISTER_MEMORY_TEST) & hwdata[16];

  // clock select, kept through a reset of the bus
  pcc_sync u_running_a (
    .clock(clock),
    .reset_n(core_reset_n),
    .data_in(running_a),
    .data_out(running_a_hclk)
  );

  pcc_sync u_running_b (
    .clock(clock),
    .reset_n(core_reset_n),
    .data_in(running_b),
    .data_out(running_b_hclk)
  );

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      select_a <= 1'b0;
      busy <= 1'b1;
    end else if (select_change) begin
      select_a <= hwdata[0];
      busy <= 1'b1;
    end else if (select_a ? running_a_hclk : running_b_hclk) begin
      busy <= 1'b0;
    end
  end

  // read data
  always_comb begin
    case (read_index)
      REGISTER_ID: read_value = IDENTIFIER;
      REGISTER_CONTROL: read_value = {29'd0, control};
      REGISTER_DELAY: read_value = {14'd0, delay};
      REGISTER_STEP: read_value = {8'd0, step};
      REGISTER_NCO_FREQ: read_value = {16'd0, nco_freq};
      REGISTER_GAINS: read_value = {11'd0, ki_shift, 3'd0, kp_shift, 1'b0, err_shift, mu_shift};
      REGISTER_CLOCK_SELECT: read_value = {30'd0, busy, select_a};
      REGISTER_STATUS: read_value = {27'd0, saturated, status};
      REGISTER_IRQ_ENABLE: read_value = {29'd0, irq_enable};
      REGISTER_OVERRUNS: read_value = {16'd0, overruns};
      REGISTER_TAP_COMMAND: read_value = {tap_pending, 14'd0, command_write, 6'd0, command_index};
      REGISTER_TAP_WRITE_DATA: read_value = tap_write_data;
      REGISTER_TAP_READ_DATA: read_value = tap_result;
      REGISTER_SATURATIONS: read_value = {16'd0, saturations};
      REGISTER_MEMORY_TEST: read_value = {22'd0, memory_mask};
      REGISTER_MEMORY_STATUS: read_value = {|memory_failed, memory_done, memory_running, memory_started, 2'd0, memory_failed, 6'd0, memory_tested};
      REGISTER_MEMORY_FAILURE: read_value = {memory_failure_valid, 3'd0, memory_failure_macro, 5'd0, memory_failure_address, 2'd0, memory_failure_bit};
      REGISTER_MEMORY_CYCLES: read_value = {12'd0, memory_cycles};
      default: read_value = 32'd0;
    endcase
  end

  assign hrdata = read_phase ? read_value : 32'd0;

  // interrupt
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status[1:0] & irq_enable[1:0]) | (saturated & irq_enable[2]);
    end
  end

endmodule
