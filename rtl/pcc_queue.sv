module pcc_queue
  import pcc_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          write_enable,
  input  logic [QUEUE_BANK_BITS-1:0]    write_bank,
  input  logic [QUEUE_ADDRESS_BITS-1:0] write_address,
  input  logic [QUEUE_WORD_BITS-1:0]    write_data,

  input  logic                          read_request,
  input  logic [QUEUE_BANK_BITS-1:0]    read_bank,
  input  logic [QUEUE_ADDRESS_BITS-1:0] read_address,
  output logic [QUEUE_WORD_BITS-1:0]    read_data,
  output logic                          read_valid,

  input  logic                          test_select,
  input  logic [QUEUE_BANKS-1:0]        test_bank,
  input  logic                          test_read,
  input  logic                          test_write,
  input  logic [QUEUE_ADDRESS_BITS-1:0] test_address,
  input  logic [1:0]                    test_pattern,
  input  logic [QUEUE_BANKS-1:0]        check_bank,
  input  logic [1:0]                    check_pattern,
  output logic [QUEUE_BANKS-1:0]        compare_fail,
  output logic [QUEUE_BANKS-1:0][5:0]   compare_bit
);

  function automatic logic [5:0] lowest_bit(input logic [QUEUE_WORD_BITS-1:0] difference);
    lowest_bit = '0;
    for (int bit_index = QUEUE_WORD_BITS - 1; bit_index >= 0; bit_index--) begin
      if (difference[bit_index]) begin
        lowest_bit = 6'(bit_index);
      end
    end
  endfunction

  // write priority, a read that meets a write of its bank waits one cycle
  logic                          held;
  logic [QUEUE_BANK_BITS-1:0]    held_bank;
  logic [QUEUE_ADDRESS_BITS-1:0] held_address;
  logic                          read_wanted;
  logic [QUEUE_BANK_BITS-1:0]    wanted_bank;
  logic [QUEUE_ADDRESS_BITS-1:0] wanted_address;
  logic                          collision;
  logic                          issue;

  assign read_wanted = read_request | held;
  assign wanted_bank = held ? held_bank : read_bank;
  assign wanted_address = held ? held_address : read_address;
  assign collision = write_enable & (write_bank == wanted_bank);
  assign issue = read_wanted & ~collision;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      held_bank <= '0;
      held_address <= '0;
    end else begin
      held <= read_wanted & collision;
      held_bank <= wanted_bank;
      held_address <= wanted_address;
    end
  end

  // write data
  // From the memory test's start on, the test drives every bank input register.
  logic                       data_clock;
  logic                       data_load;
  logic [QUEUE_WORD_BITS-1:0] data;

  assign data_load = test_select ? test_write & (|test_bank) : write_enable;

  pcc_clock_gate u_data_gate (
    .clock(core_clk),
    .enable(data_load),
    .test_enable(scan_en),
    .gated_clock(data_clock)
  );

  always_ff @(posedge data_clock or negedge rst_n) begin
    if (!rst_n) begin
      data <= '0;
    end else if (test_select) begin
      data <= {(QUEUE_WORD_BITS / 2){test_pattern}};
    end else begin
      data <= write_data;
    end
  end

  // banks
  logic [QUEUE_BANKS-1:0][QUEUE_WORD_BITS-1:0] captured;

  for (genvar bank = 0; bank < QUEUE_BANKS; bank++) begin : u_bank
    logic                          bank_write;
    logic                          bank_read;
    logic                          enable;
    logic                          write;
    logic                          read;
    logic [QUEUE_ADDRESS_BITS-1:0] address;
    logic [QUEUE_WORD_BITS-1:0]    macro_data;
    logic                          capture;
    logic                          capture_clock;
    logic [QUEUE_WORD_BITS-1:0]    capture_data;
    logic                          test_hit;
    logic                          compare_clock;

    assign bank_write = write_enable & (write_bank == QUEUE_BANK_BITS'(bank));
    assign bank_read = issue & (wanted_bank == QUEUE_BANK_BITS'(bank));
    assign test_hit = test_bank[bank];

    // macro inputs
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
        read <= 1'b0;
        address <= '0;
      end else if (test_select) begin
        enable <= test_hit & (test_read | test_write);
        write <= test_hit & test_write;
        read <= test_hit & test_read;
        if (test_hit) begin
          address <= test_address;
        end
      end else begin
        enable <= bank_write | bank_read;
        write <= bank_write;
        read <= bank_read;
        if (bank_write) begin
          address <= write_address;
        end else if (bank_read) begin
          address <= wanted_address;
        end
      end
    end

    pcc_sram_queue u_sram (
      .clock(core_clk),
      .enable(enable),
      .write(write),
      .read(read),
      .address(address),
      .write_data(data),
      .read_data(macro_data)
    );

    // the read takes most of the period, so the output is captured with no logic in front
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture <= 1'b0;
      end else begin
        capture <= read;
      end
    end

    pcc_clock_gate u_capture_gate (
      .clock(core_clk),
      .enable(capture),
      .test_enable(scan_en),
      .gated_clock(capture_clock)
    );

    always_ff @(posedge capture_clock or negedge rst_n) begin
      if (!rst_n) begin
        capture_data <= '0;
      end else begin
        capture_data <= macro_data;
      end
    end

    assign captured[bank] = capture_data;

    // memory test compare, a cycle after the capture
    pcc_clock_gate u_compare_gate (
      .clock(core_clk),
      .enable(check_bank[bank]),
      .test_enable(scan_en),
      .gated_clock(compare_clock)
    );

    always_ff @(posedge compare_clock or negedge rst_n) begin
      if (!rst_n) begin
        compare_fail[bank] <= 1'b0;
        compare_bit[bank] <= '0;
      end else begin
        compare_fail[bank] <= |(capture_data ^ {(QUEUE_WORD_BITS / 2){check_pattern}});
        compare_bit[bank] <= lowest_bit(capture_data ^ {(QUEUE_WORD_BITS / 2){check_pattern}});
      end
    end
  end

  // word select
  logic                       issued;
  logic [QUEUE_BANK_BITS-1:0] issued_bank;
  logic                       accessed;
  logic [QUEUE_BANK_BITS-1:0] accessed_bank;
  logic                       selected;
  logic [QUEUE_BANK_BITS-1:0] selected_bank;
  logic                       output_clock;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      issued_bank <= '0;
      accessed <= 1'b0;
      accessed_bank <= '0;
      selected <= 1'b0;
      selected_bank <= '0;
      read_valid <= 1'b0;
    end else begin
      issued <= issue;
      issued_bank <= wanted_bank;
      accessed <= issued;
      accessed_bank <= issued_bank;
      selected <= accessed;
      selected_bank <= accessed_bank;
      read_valid <= selected;
    end
  end

  pcc_clock_gate u_output_gate (
    .clock(core_clk),
    .enable(selected),
    .test_enable(scan_en),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= captured[selected_bank];
    end
  end

endmodule
