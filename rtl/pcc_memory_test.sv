module pcc_memory_test
  import pcc_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               start,
  input  logic [MEMORY_MACROS-1:0]           start_mask,

  output logic                               started,
  output logic [MEMORY_MACROS-1:0]           access_macro,
  output logic                               access_read,
  output logic                               access_write,
  output logic [QUEUE_ADDRESS_BITS-1:0]      access_address,
  output logic [1:0]                         access_pattern,

  output logic [MEMORY_MACROS-1:0]           check_macro,
  output logic [1:0]                         check_pattern,
  input  logic [MEMORY_MACROS-1:0]           compare_fail,
  input  logic [MEMORY_MACROS-1:0][5:0]      compare_bit,

  output logic [MEMORY_MACROS-1:0]           tested,
  output logic [MEMORY_MACROS-1:0]           failed,
  output logic                               running,
  output logic                               done,
  output logic                               failure_valid,
  output logic [3:0]                         failure_macro,
  output logic [QUEUE_ADDRESS_BITS-1:0]      failure_address,
  output logic [5:0]                         failure_bit,
  output logic [19:0]                        cycles
);

  localparam logic [2:0] ELEMENT_LAST_MARCH = 3'd5;
  localparam logic [2:0] ELEMENT_CLEAR = 3'd6;
  localparam logic [QUEUE_ADDRESS_BITS-1:0] QUEUE_LAST = QUEUE_ADDRESS_BITS'(QUEUE_WORDS - 1);
  localparam logic [QUEUE_ADDRESS_BITS-1:0] TAP_LAST = QUEUE_ADDRESS_BITS'(TAP_WORDS - 1);

  function automatic logic [MEMORY_MACROS-1:0] lowest(input logic [MEMORY_MACROS-1:0] mask);
    lowest = mask & (~mask + 1'b1);
  endfunction

  function automatic logic [3:0] number(input logic [MEMORY_MACROS-1:0] one_hot);
    number = '0;
    for (int macro = 0; macro < MEMORY_MACROS; macro++) begin
      if (one_hot[macro]) begin
        number = 4'(macro);
      end
    end
  endfunction

  logic                          take;
  logic [MEMORY_MACROS-1:0]      mask;
  logic                          test_clock;

  assign take = start & ~running;
  assign mask = start_mask & MEMORY_PRESENT;

  // flags on the free clock
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
    end else if (take) begin
      started <= 1'b1;
      running <= 1'b1;
      done <= 1'b0;
    end else if (running & (access_macro == '0)) begin
      running <= 1'b0;
      done <= 1'b1;
    end
  end

  // every other register loads only at the start and while the test runs
  pcc_clock_gate u_test_gate (
    .clock(core_clk),
    .enable(take | running),
    .test_enable(scan_en),
    .gated_clock(test_clock)
  );

  // march position
  logic [MEMORY_MACROS-1:0]      remaining;
  logic [MEMORY_MACROS-1:0]      current;
  logic                          pass;
  logic [2:0]                    element;
  logic                          second;
  logic [QUEUE_ADDRESS_BITS-1:0] address;

  logic [QUEUE_ADDRESS_BITS-1:0] last_address;
  logic                          descending;
  logic                          paired;
  logic                          inverted;
  logic [1:0]                    background;
  logic                          address_end;
  logic                          step_end;
  logic [MEMORY_MACROS-1:0]      next_macro;

  assign last_address = (|current[QUEUE_BANKS-1:0]) ? QUEUE_LAST : TAP_LAST;
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign paired = (element != 3'd0) & (element < ELEMENT_LAST_MARCH);
  assign inverted = paired & (second ^ ~element[0]);
  assign background = (pass & (element != ELEMENT_CLEAR)) ? {~address[0], address[0]} : 2'b00;
  assign address_end = descending ? (address == '0) : (address == last_address);
  assign step_end = ~paired | second;
  assign next_macro = lowest(remaining);

  assign access_macro = current;
  assign access_read = (|current) & ((paired & ~second) | (element == ELEMENT_LAST_MARCH));
  assign access_write = (|current) & ((paired & second) | (element == 3'd0) | (element == ELEMENT_CLEAR));
  assign access_address = address;
  assign access_pattern = background ^ {2{inverted}};

  always_ff @(posedge test_clock or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      current <= '0;
      pass <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else if (take) begin
      remaining <= mask & ~lowest(mask);
      current <= lowest(mask);
      pass <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else if (!step_end) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (!address_end) begin
        address <= descending ? address - 1'b1 : address + 1'b1;
      end else if (element == ELEMENT_CLEAR) begin
        remaining <= remaining & ~next_macro;
        current <= next_macro;
        pass <= 1'b0;
        element <= '0;
        address <= '0;
      end else if (element == ELEMENT_LAST_MARCH) begin
        pass <= 1'b1;
        element <= pass ? ELEMENT_CLEAR : 3'd0;
        address <= '0;
      end else begin
        element <= element + 1'b1;
        address <= ((element == 3'd2) | (element == 3'd3)) ? last_address : '0;
      end
    end
  end

  // reads in flight: drive registers, macro, capture register, compare
  logic [MEMORY_MACROS-1:0]                stage_macro [3];
  logic [1:0]                              stage_pattern [2];
  logic [3:0][QUEUE_ADDRESS_BITS-1:0]      stage_address;
  logic [MEMORY_MACROS-1:0]                compared_macro;

  always_ff @(posedge test_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage_macro[0] <= '0;
      stage_macro[1] <= '0;
      stage_macro[2] <= '0;
      stage_pattern[0] <= '0;
      stage_pattern[1] <= '0;
      check_pattern <= '0;
      stage_address <= '0;
      compared_macro <= '0;
    end else begin
      stage_macro[0] <= access_read ? current : '0;
      stage_macro[1] <= stage_macro[0];
      stage_macro[2] <= stage_macro[1];
      compared_macro <= stage_macro[2];
      stage_pattern[0] <= access_pattern;
      stage_pattern[1] <= stage_pattern[0];
      check_pattern <= stage_pattern[1];
      stage_address <= {stage_address[2:0], address};
    end
  end

  assign check_macro = stage_macro[2];

  // result
  logic [MEMORY_MACROS-1:0] failing;
  logic [5:0]               failing_bit;
  logic [19:0]              count;

  assign failing = compared_macro & compare_fail;

  always_comb begin
    failing_bit = '0;
    for (int macro = 0; macro < MEMORY_MACROS; macro++) begin
      if (compared_macro[macro]) begin
        failing_bit = compare_bit[macro];
      end
    end
  end

  always_ff @(posedge test_clock or negedge rst_n) begin
    if (!rst_n) begin
      tested <= '0;
      failed <= '0;
      failure_valid <= 1'b0;
      failure_macro <= '0;
      failure_address <= '0;
      failure_bit <= '0;
      count <= '0;
    end else if (take) begin
      tested <= mask;
      failed <= '0;
      failure_valid <= 1'b0;
      failure_macro <= '0;
      failure_address <= '0;
      failure_bit <= '0;
      count <= '0;
    end else begin
      failed <= failed | failing;
      if ((|failing) & ~failure_valid) begin
        failure_valid <= 1'b1;
        failure_macro <= number(compared_macro);
        failure_address <= stage_address[3];
        failure_bit <= failing_bit;
      end
      count <= count + 1'b1;
    end
  end

  assign cycles = done ? count : '0;

endmodule
