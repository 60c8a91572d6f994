module pcc_tap_memory
  import pcc_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           rst_n,

  input  logic                           filter_read,
  input  logic [TAP_ADDR_BITS-1:0]       filter_address,
  input  logic                           update_read,
  input  logic [TAP_ADDR_BITS-1:0]       update_address,
  output logic [LANES*TAP_WORD_BITS-1:0] read_data,

  input  logic                           tap_write,
  input  logic [TAP_ADDR_BITS-1:0]       tap_write_address,
  input  logic [LANES*TAP_WORD_BITS-1:0] tap_write_data,
  input  logic                           taps_cleared,

  input  logic                           tap_request,
  input  logic [9:0]                     tap_request_index,
  input  logic                           tap_request_write,
  input  logic [TAP_WORD_BITS-1:0]       tap_request_data,
  output logic                           tap_done,
  output logic [TAP_WORD_BITS-1:0]       tap_read_data,

  input  logic                           scan_en,
  input  logic                           test_select,
  input  logic [LANES-1:0]               test_lane,
  input  logic                           test_read,
  input  logic                           test_write,
  input  logic [TAP_ADDR_BITS-1:0]       test_address,
  input  logic [1:0]                     test_pattern,
  input  logic [LANES-1:0]               check_lane,
  input  logic [1:0]                     check_pattern,
  output logic [LANES-1:0]               compare_fail,
  output logic [LANES-1:0][4:0]          compare_bit
);

  localparam int COUNT_BITS = WORD_BITS + 1;

  function automatic logic [4:0] lowest_bit(input logic [TAP_WORD_BITS-1:0] difference);
    lowest_bit = '0;
    for (int bit_index = TAP_WORD_BITS - 1; bit_index >= 0; bit_index--) begin
      if (difference[bit_index]) begin
        lowest_bit = 5'(bit_index);
      end
    end
  endfunction

  function automatic logic word_pending(input logic [TAP_ADDR_BITS-1:0] address, input logic [4:0] branch, input logic [COUNT_BITS-1:0] first, input logic [COUNT_BITS-1:0] last);
    logic [COUNT_BITS-1:0] word;
    word = {1'b0, address[WORD_BITS-1:0]};
    word_pending = (address[TAP_ADDR_BITS-1:WORD_BITS] == branch) & (word >= first) & (word < last);
  endfunction

  // update words read and not yet written back
  // The update reads one branch in word order and writes it back in the same
  // order, so the words in flight are the range from the write count to the
  // read count.
  logic [4:0]            pending_branch;
  logic [COUNT_BITS-1:0] pending_read;
  logic [COUNT_BITS-1:0] pending_written;
  logic                  write_back;

  assign write_back = tap_write & (pending_written != pending_read);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_branch <= '0;
      pending_read <= '0;
      pending_written <= '0;
    end else begin
      if (update_read & (update_address[WORD_BITS-1:0] == '0)) begin
        pending_branch <= update_address[TAP_ADDR_BITS-1:WORD_BITS];
        pending_read <= 1;
        pending_written <= '0;
      end else begin
        if (update_read) begin
          pending_read <= pending_read + 1'b1;
        end
        if (write_back) begin
          pending_written <= pending_written + 1'b1;
        end
      end
    end
  end

  // host request
  logic                     host_pending;
  logic                     host_write;
  logic [LANES-1:0]         host_lanes;
  logic [TAP_ADDR_BITS-1:0] host_address;
  logic [TAP_WORD_BITS-1:0] host_data;
  logic                     host_idle;
  logic                     host_read_start;
  logic                     host_read_forward;
  logic                     host_write_start;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_write <= 1'b0;
      host_lanes <= '0;
      host_address <= '0;
      host_data <= '0;
    end else if (tap_request) begin
      host_pending <= 1'b1;
      host_write <= tap_request_write;
      host_lanes <= LANES'(1) << (int'(tap_request_index) % LANES);
      host_address <= TAP_ADDR_BITS'(int'(tap_request_index) / LANES);
      host_data <= tap_request_data;
    end else if (host_read_start | host_write_start) begin
      host_pending <= 1'b0;
    end
  end

  // port arbitration, filter and update reads first, then host accesses
  // A host read takes any cycle in which port A is free. One of a word whose
  // write-back is still to come returns the word as it was before the update. Where
  // port B writes the word back in that cycle, the read takes the write-back data and
  // leaves port A idle, so that the ports never address one word in one cycle. A host
  // write waits while the update has read its word and not yet written it back.
  logic                     read_request;
  logic [TAP_ADDR_BITS-1:0] read_request_address;

  assign read_request = filter_read | update_read;
  assign read_request_address = update_read ? update_address : filter_address;
  assign host_idle = ~host_pending | ~taps_cleared | test_select;
  assign host_read_start = ~host_idle & ~host_write & ~read_request;
  assign host_read_forward = host_read_start & tap_write & (tap_write_address == host_address);
  assign host_write_start = ~host_idle & host_write & ~word_pending(host_address, pending_branch, pending_written, pending_read)
    & ~tap_write & ~(read_request & (read_request_address == host_address));

  // macro input registers
  // From the memory test's start on, the test drives them: port A reads and port B
  // writes, never both in one cycle.
  logic [LANES-1:0]               read_enable;
  logic [TAP_ADDR_BITS-1:0]       read_address;
  logic [LANES-1:0]               write_enable;
  logic [TAP_ADDR_BITS-1:0]       write_address;
  logic [LANES*TAP_WORD_BITS-1:0] write_data;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
      read_address <= '0;
    end else if (test_select) begin
      read_enable <= test_read ? test_lane : '0;
      if (test_read & (|test_lane)) begin
        read_address <= test_address;
      end
    end else if (read_request) begin
      read_enable <= '1;
      read_address <= read_request_address;
    end else if (host_read_start & ~host_read_forward) begin
      read_enable <= host_lanes;
      read_address <= host_address;
    end else begin
      read_enable <= '0;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_address <= '0;
      write_data <= '0;
    end else if (test_select) begin
      write_enable <= test_write ? test_lane : '0;
      if (test_write & (|test_lane)) begin
        write_address <= test_address;
        write_data <= {(LANES * TAP_WORD_BITS / 2){test_pattern}};
      end
    end else if (tap_write) begin
      write_enable <= '1;
      write_address <= tap_write_address;
      write_data <= tap_write_data;
    end else if (host_write_start) begin
      write_enable <= host_lanes;
      write_address <= host_address;
      write_data <= {LANES{host_data}};
    end else begin
      write_enable <= '0;
    end
  end

  // macros and capture registers
  logic [LANES-1:0] capture;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= read_enable;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    logic [TAP_WORD_BITS-1:0] macro_data;

    pcc_sram_tap u_sram (
      .clock(core_clk),
      .read_enable(read_enable[lane]),
      .read_address(read_address),
      .read_data(macro_data),
      .write_enable(write_enable[lane]),
      .write_address(write_address),
      .write_data(write_data[lane * TAP_WORD_BITS +: TAP_WORD_BITS])
    );

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_data[lane * TAP_WORD_BITS +: TAP_WORD_BITS] <= '0;
      end else if (capture[lane]) begin
        read_data[lane * TAP_WORD_BITS +: TAP_WORD_BITS] <= macro_data;
      end
    end

    // memory test compare, a cycle after the capture
    logic compare_clock;

    pcc_clock_gate u_compare_gate (
      .clock(core_clk),
      .enable(check_lane[lane]),
      .test_enable(scan_en),
      .gated_clock(compare_clock)
    );

    always_ff @(posedge compare_clock or negedge rst_n) begin
      if (!rst_n) begin
        compare_fail[lane] <= 1'b0;
        compare_bit[lane] <= '0;
      end else begin
        compare_fail[lane] <= |(read_data[lane * TAP_WORD_BITS +: TAP_WORD_BITS] ^ {(TAP_WORD_BITS / 2){check_pattern}});
        compare_bit[lane] <= lowest_bit(read_data[lane * TAP_WORD_BITS +: TAP_WORD_BITS] ^ {(TAP_WORD_BITS / 2){check_pattern}});
      end
    end
  end

  // a host read's copy of the write-back data
  logic                     host_forwarded;
  logic [TAP_WORD_BITS-1:0] host_forward_data;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_forwarded <= 1'b0;
      host_forward_data <= '0;
    end else if (host_read_start) begin
      host_forwarded <= host_read_forward;
      for (int lane = 0; lane < LANES; lane++) begin
        if (host_read_forward & host_lanes[lane]) begin
          host_forward_data <= tap_write_data[lane * TAP_WORD_BITS +: TAP_WORD_BITS];
        end
      end
    end
  end

  // host completion, reads two cycles after the macro access
  logic host_read_access;
  logic host_read_capture;
  logic host_write_access;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_access <= 1'b0;
      host_read_capture <= 1'b0;
      host_write_access <= 1'b0;
      tap_done <= 1'b0;
    end else begin
      host_read_access <= host_read_start;
      host_read_capture <= host_read_access;
      host_write_access <= host_write_start;
      tap_done <= host_read_capture | host_write_access;
    end
  end

  always_comb begin
    tap_read_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (host_lanes[lane]) begin
        tap_read_data = read_data[lane * TAP_WORD_BITS +: TAP_WORD_BITS];
      end
    end
    if (host_forwarded) begin
      tap_read_data = host_forward_data;
    end
  end

  // port checks
  filter_update_apart : assert property (@(posedge core_clk) disable iff (!rst_n) !(filter_read & update_read));

  read_after_write_back : assert property (@(posedge core_clk) disable iff (!rst_n || test_select) !((|read_enable) & $past(read_request) & word_pending(read_address, pending_branch, pending_written - COUNT_BITS'($past(write_back)), pending_read - COUNT_BITS'($past(update_read)))));

  host_write_outside_update : assert property (@(posedge core_clk) disable iff (!rst_n || test_select) !($past(host_write_start) & word_pending(write_address, pending_branch, pending_written - COUNT_BITS'($past(write_back)), pending_read - COUNT_BITS'($past(update_read)))));

  ports_apart : assert property (@(posedge core_clk) disable iff (!rst_n) !((|(read_enable & write_enable)) & (read_address == write_address)));

  write_back_order : assert property (@(posedge core_clk) disable iff (!rst_n) !write_back | (tap_write_address == {pending_branch, pending_written[WORD_BITS-1:0]}));

  update_after_write_back : assert property (@(posedge core_clk) disable iff (!rst_n) !(update_read & (update_address[WORD_BITS-1:0] == '0)) | (pending_written == pending_read));

endmodule
