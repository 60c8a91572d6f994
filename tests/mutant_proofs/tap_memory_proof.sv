module tap_memory_proof
  import pcc_pkg::*;
(
  input logic                             core_clk,
  input logic                             rst_n,
  input logic                             filter_read,
  input logic [TAP_ADDR_BITS-1:0]         filter_address,
  input logic                             update_read,
  input logic [TAP_ADDR_BITS-1:0]         update_address,
  input logic                             tap_write,
  input logic [TAP_ADDR_BITS-1:0]         tap_write_address,
  input logic [LANES*TAP_WORD_BITS-1:0]   tap_write_data_o,
  input logic [LANES*TAP_WORD_BITS-1:0]   tap_write_data_m,
  input logic                             taps_cleared,
  input logic                             tap_request,
  input logic [9:0]                       tap_request_index,
  input logic                             tap_request_write,
  input logic [TAP_WORD_BITS-1:0]         tap_request_data,
  input logic                             scan_en
);

  localparam int LANE_BITS = TAP_WORD_BITS;

  logic [LANES*LANE_BITS-1:0] read_data_o, read_data_m;
  logic                       tap_done_o, tap_done_m;
  logic [LANE_BITS-1:0]       tap_read_data_o, tap_read_data_m;

  // The memory test's inputs are tied inactive, as STARTED holds them from every
  // core reset until a test starts, and a started test stops the function for good.
  pcc_tap_memory u_taps_o (
    .core_clk, .rst_n, .filter_read, .filter_address, .update_read, .update_address, .read_data(read_data_o),
    .tap_write, .tap_write_address, .tap_write_data(tap_write_data_o), .taps_cleared,
    .tap_request, .tap_request_index, .tap_request_write, .tap_request_data,
    .tap_done(tap_done_o), .tap_read_data(tap_read_data_o),
    .scan_en, .test_select(1'b0), .test_lane('0), .test_read(1'b0), .test_write(1'b0), .test_address('0),
    .test_pattern('0), .check_lane('0), .check_pattern('0), .compare_fail(), .compare_bit()
  );

  pcc_tap_memory_mutant u_taps_m (
    .core_clk, .rst_n, .filter_read, .filter_address, .update_read, .update_address, .read_data(read_data_m),
    .tap_write, .tap_write_address, .tap_write_data(tap_write_data_m), .taps_cleared,
    .tap_request, .tap_request_index, .tap_request_write, .tap_request_data,
    .tap_done(tap_done_m), .tap_read_data(tap_read_data_m),
    .scan_en, .test_select(1'b0), .test_lane('0), .test_read(1'b0), .test_write(1'b0), .test_address('0),
    .test_pattern('0), .check_lane('0), .check_pattern('0), .compare_fail(), .compare_bit()
  );

  proof_start u_start (
    .clock(core_clk),
    .reset_n(rst_n)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_macro
    proof_same_start u_same (
      .original(u_taps_o.u_lane[lane].macro_data),
      .mutant(u_taps_m.u_lane[lane].macro_data)
    );
  end

  // inputs from the neighbours
  // The updater's write data may differ between the two sides except while it
  // writes, and the transfer logic sends no tap request while one is in
  // flight. The README gives the reason for each.
  always_comb begin
    assume (!tap_write || (tap_write_data_o == tap_write_data_m));
    assume (!tap_request || !(u_taps_o.host_pending || u_taps_o.host_read_access || u_taps_o.host_read_capture ||
      u_taps_o.host_write_access));
  end

  // filter or update reads one, two and three cycles back, and lane 0 loaded since the reset
  logic [2:0] request_age;
  logic       lane0_loaded;
  logic       read_completing;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_age <= '0;
      lane0_loaded <= 1'b0;
      read_completing <= 1'b0;
    end else begin
      request_age <= {request_age[1:0], filter_read | update_read};
      lane0_loaded <= lane0_loaded | u_taps_o.capture[0];
      read_completing <= u_taps_o.host_read_capture;
    end
  end

  // results for the readers
  always_comb begin
    done_equal : assert (tap_done_o == tap_done_m);
    lane1_equal : assert (read_data_o[LANES*LANE_BITS-1:LANE_BITS] == read_data_m[LANES*LANE_BITS-1:LANE_BITS]);
    lane0_equal : assert (!lane0_loaded || (read_data_o[LANE_BITS-1:0] == read_data_m[LANE_BITS-1:0]));
    read_loaded : assert (!request_age[2] || lane0_loaded);
    host_result_equal : assert (!(tap_done_o && read_completing) || (tap_read_data_o == tap_read_data_m));
  end

  // state of the pair
  always_comb begin
    assert (u_taps_o.pending_branch == u_taps_m.pending_branch);
    assert (u_taps_o.pending_read == u_taps_m.pending_read);
    assert (u_taps_o.pending_written == u_taps_m.pending_written);
    assert (u_taps_o.host_pending == u_taps_m.host_pending);
    assert (u_taps_o.host_write == u_taps_m.host_write);
    assert (u_taps_o.host_lanes == u_taps_m.host_lanes);
    assert (u_taps_o.host_address == u_taps_m.host_address);
    assert (u_taps_o.host_data == u_taps_m.host_data);
    assert (u_taps_o.read_enable == u_taps_m.read_enable);
    assert (u_taps_o.read_address == u_taps_m.read_address);
    assert (u_taps_o.write_enable == u_taps_m.write_enable);
    assert (u_taps_o.write_address == u_taps_m.write_address);
    assert (u_taps_o.write_data == u_taps_m.write_data);
    assert (u_taps_o.capture == u_taps_m.capture);
    assert (u_taps_o.host_forwarded == u_taps_m.host_forwarded);
    assert (u_taps_o.host_forward_data == u_taps_m.host_forward_data);
    assert (u_taps_o.host_read_access == u_taps_m.host_read_access);
    assert (u_taps_o.host_read_capture == u_taps_m.host_read_capture);
    assert (u_taps_o.host_write_access == u_taps_m.host_write_access);
    assert (u_taps_o.u_lane[0].macro_data == u_taps_m.u_lane[0].macro_data);
    assert (u_taps_o.u_lane[1].macro_data == u_taps_m.u_lane[1].macro_data);
  end

  // lane 0 of the read register
  // After the first capture since the reset both copies hold the macro output
  // of the last read, and every read is captured in the cycle after it. A host
  // read that takes the write-back data leaves port A idle, and its result comes
  // from host_forward_data until the next host read starts.
  always_comb begin
    loaded_follows : assert (!lane0_loaded || u_taps_o.capture[0] ||
      (read_data_o[LANE_BITS-1:0] == u_taps_o.u_lane[0].macro_data));
    request_pending : assert ((!request_age[0] || u_taps_o.read_enable[0]) && (!request_age[1] || u_taps_o.capture[0]));
    host_pending : assert ((!u_taps_o.host_read_access || !u_taps_o.host_lanes[0] || u_taps_o.host_forwarded ||
      u_taps_o.read_enable[0]) &&
      (!u_taps_o.host_read_capture || !u_taps_o.host_lanes[0] || u_taps_o.host_forwarded || u_taps_o.capture[0]) &&
      (!read_completing || !u_taps_o.host_lanes[0] || u_taps_o.host_forwarded || lane0_loaded));
    host_in_flight : assert (!(u_taps_o.host_read_access || u_taps_o.host_read_capture || read_completing) ||
      !u_taps_o.host_pending);
  end

endmodule
