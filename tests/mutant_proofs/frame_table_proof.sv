module frame_table_proof
  import pcc_pkg::*;
(
  input logic                          core_clk,
  input logic                          rst_n,
  input logic                          scan_en,
  input logic                          store,
  input logic [SYMBOL_INDEX_BITS-1:0]  store_start,
  input logic [4:0]                    store_modcod,
  input logic [SYMBOL_INDEX_BITS-1:0]  cfg_delay,
  input logic                          restart,
  input logic                          advance,
  input logic [SYMBOL_INDEX_BITS-1:0]  symbol_count,
  input logic                          symbol_count_wrapped,
  input logic [QUEUE_WORD_BITS-1:0]    queue_read_data,
  input logic                          queue_read_valid
);

  // two copies of the table and its reader
  logic [FRAME_GROUP_BITS-1:0]                   group_o, group_m;
  logic [FRAME_GROUP-1:0][SYMBOL_INDEX_BITS-1:0] start_o, start_m;
  logic [FRAME_GROUP-1:0][4:0]                   modcod_o, modcod_m;
  logic [FRAME_GROUP-1:0]                        lost_o, lost_m;
  logic [FRAME_GROUP-1:0]                        valid_o, valid_m;
  logic [FRAME_POINTER_BITS-1:0]                 write_pointer_o, write_pointer_m;
  logic [FRAME_POINTER_BITS-1:0]                 release_o, release_m;
  logic                                          overflow_o, overflow_m;
  logic [WINDOW*SYMBOL_BITS-1:0]                 window_i_o, window_i_m;
  logic [WINDOW*SYMBOL_BITS-1:0]                 window_q_o, window_q_m;
  logic [WINDOW-1:0]                             freeze_o, freeze_m;
  logic                                          window_valid_o, window_valid_m;
  logic                                          queue_read_o, queue_read_m;
  logic [QUEUE_BANK_BITS-1:0]                    bank_o, bank_m;
  logic [QUEUE_ADDRESS_BITS-1:0]                 address_o, address_m;

  pcc_frame_table u_table_o (
    .core_clk, .rst_n, .scan_en, .store, .store_start, .store_modcod,
    .release_pointer(release_o), .write_pointer(write_pointer_o), .overflow_event(overflow_o),
    .read_group(group_o), .read_start(start_o), .read_modcod(modcod_o), .read_lost(lost_o), .read_valid(valid_o)
  );

  pcc_reader u_reader_o (
    .core_clk, .rst_n, .scan_en, .cfg_delay, .restart, .advance,
    .window_i(window_i_o), .window_q(window_q_o), .window_freeze(freeze_o), .window_valid(window_valid_o),
    .symbol_count, .symbol_count_wrapped,
    .queue_read(queue_read_o), .queue_read_bank(bank_o), .queue_read_address(address_o),
    .queue_read_data, .queue_read_valid,
    .table_group(group_o), .table_start(start_o), .table_modcod(modcod_o), .table_lost(lost_o), .table_valid(valid_o),
    .table_write_pointer(write_pointer_o), .table_release_pointer(release_o)
  );

  pcc_frame_table_mutant u_table_m (
    .core_clk, .rst_n, .scan_en, .store, .store_start, .store_modcod,
    .release_pointer(release_m), .write_pointer(write_pointer_m), .overflow_event(overflow_m),
    .read_group(group_m), .read_start(start_m), .read_modcod(modcod_m), .read_lost(lost_m), .read_valid(valid_m)
  );

  pcc_reader u_reader_m (
    .core_clk, .rst_n, .scan_en, .cfg_delay, .restart, .advance,
    .window_i(window_i_m), .window_q(window_q_m), .window_freeze(freeze_m), .window_valid(window_valid_m),
    .symbol_count, .symbol_count_wrapped,
    .queue_read(queue_read_m), .queue_read_bank(bank_m), .queue_read_address(address_m),
    .queue_read_data, .queue_read_valid,
    .table_group(group_m), .table_start(start_m), .table_modcod(modcod_m), .table_lost(lost_m), .table_valid(valid_m),
    .table_write_pointer(write_pointer_m), .table_release_pointer(release_m)
  );

  proof_start u_start (
    .clock(core_clk),
    .reset_n(rst_n)
  );

  // outputs of the pair in every step
  always_comb begin
    outputs_equal : assert (
      (overflow_o == overflow_m) && (window_i_o == window_i_m) && (window_q_o == window_q_m) &&
      (freeze_o == freeze_m) && (window_valid_o == window_valid_m) &&
      (queue_read_o == queue_read_m) && (bank_o == bank_m) && (address_o == address_m)
    );
  end

  // table state, equal apart from the valid bit of entry 16 and the group read
  for (genvar entry = 0; entry < FRAME_ENTRIES; entry++) begin : g_entry
    always_comb begin
      entry_equal : assert (
        (u_table_o.u_entry[entry].start == u_table_m.u_entry[entry].start) &&
        (u_table_o.u_entry[entry].modcod == u_table_m.u_entry[entry].modcod) &&
        (u_table_o.u_entry[entry].lost == u_table_m.u_entry[entry].lost) &&
        (u_table_o.u_entry[entry].u_gate.u_cell.enable == u_table_m.u_entry[entry].u_gate.u_cell.enable) &&
        ((entry == 16) || (u_table_o.u_entry[entry].valid == u_table_m.u_entry[entry].valid))
      );
    end
  end

  always_comb begin
    table_equal : assert (
      (write_pointer_o == write_pointer_m) && (overflow_o == overflow_m) &&
      (start_o == start_m) && (modcod_o == modcod_m) && (lost_o == lost_m) &&
      (valid_o[FRAME_GROUP-1:1] == valid_m[FRAME_GROUP-1:1])
    );
  end

  // reader state, equal apart from the stored flags of the compare stage
  `define SAME(name) (u_reader_o.name == u_reader_m.name)

  always_comb begin
    assert (`SAME(state));
    assert (`SAME(target_age));
    assert (`SAME(reference));
    assert (`SAME(behind));
    assert (`SAME(shift_index));
    assert (`SAME(negative));
    assert (`SAME(window_valid));
    assert (`SAME(search_pointer));
    assert (`SAME(search_left));
    assert (`SAME(probe_valid));
    assert (`SAME(probe_base));
    assert (`SAME(probe_top));
    assert (`SAME(probe_bottom));
    assert (`SAME(probe_last));
    assert (`SAME(compare_valid));
    assert (`SAME(compare_base));
    assert (`SAME(compare_top));
    assert (`SAME(compare_bottom));
    assert (`SAME(compare_last));
    assert (`SAME(compare_age));
    assert (`SAME(compare_reached));
    assert (`SAME(compare_position));
    assert (`SAME(compare_stored[FRAME_GROUP-1:1]));
    assert (`SAME(compare_modcod));
    assert (`SAME(compare_lost));
    assert (`SAME(previous_age));
    assert (`SAME(table_group_seen));
    assert (`SAME(write_pointer_seen));
    assert (`SAME(frame_entry));
    assert (`SAME(frame_inside));
    assert (`SAME(frame_modcod));
    assert (`SAME(frame_lost));
    assert (`SAME(frame_position));
    assert (`SAME(table_release_pointer));
    assert (`SAME(current_valid));
    assert (`SAME(following_valid));
    assert (`SAME(read_busy));
    assert (`SAME(read_stale));
    assert (`SAME(queue_read));
    assert (`SAME(queue_read_bank));
    assert (`SAME(queue_read_address));
    assert (`SAME(current_word));
    assert (`SAME(emit_index));
    assert (`SAME(raw_valid));
    assert (`SAME(raw_value));
    assert (`SAME(raw_modcod));
    assert (`SAME(raw_blank));
    assert (`SAME(raw_header));
    assert (`SAME(raw_odd));
    assert (`SAME(raw_release));
    assert (`SAME(symbol_i));
    assert (`SAME(symbol_q));
    assert (`SAME(symbol_freeze));
    assert (`SAME(u_word_gate.u_cell.enable));
    assert (`SAME(u_window_gate.u_cell.enable));
  end

  `undef SAME

  // entry 16 before its first write since the reset
  // Entries from the write pointer up have not been written, so a search from
  // the newest entry stops at entry 63 at the latest and the next entry of the
  // frame walk never passes the pointer the reader has seen.
  localparam logic [FRAME_POINTER_BITS-1:0] ENTRY = 16;

  logic                          fresh;
  logic [FRAME_ENTRIES-1:0]      unwritten;
  logic [FRAME_POINTER_BITS-1:0] pointer;
  logic [FRAME_POINTER_BITS-1:0] seen;
  logic [FRAME_POINTER_BITS-1:0] next_entry;
  logic [FRAME_POINTER_BITS-1:0] issued;
  logic [FRAME_POINTER_BITS-1:0] search_start;
  logic                          searching;

  assign fresh = ~u_table_o.u_entry[16].valid;
  assign pointer = write_pointer_o;
  assign unwritten = ~((FRAME_ENTRIES'(1) << pointer) - 1'b1);
  assign seen = u_reader_o.write_pointer_seen;
  assign next_entry = u_reader_o.next_entry;
  assign issued = FRAME_POINTER_BITS'(FRAME_ENTRIES) - u_reader_o.search_left;
  assign search_start = u_reader_o.search_pointer + 1'b1 + issued;
  assign searching = u_reader_o.state == 2'd2;

  always_comb begin
    written_equal : assert (fresh || u_table_m.u_entry[16].valid);
    fresh_table : assert (!fresh || ((pointer <= ENTRY) && ((u_table_o.entry_valid & unwritten) == '0)));
    fresh_walk : assert (!fresh || ((next_entry <= seen) && (seen <= pointer)));
    fresh_search : assert (!fresh || !searching || ((search_start <= seen) && (issued <= search_start + 7'd12)));
  end

  // group read of entry 16, harmless until the walk could use it
  always_comb begin
    group_read : assert ((valid_o[0] == valid_m[0]) ||
      (!valid_o[0] && (u_reader_o.table_group_seen == 4) && (seen <= ENTRY) && (next_entry <= seen)));
    group_probe : assert (!u_reader_o.probe_valid || (valid_o[0] == valid_m[0]));
    group_compare : assert (!u_reader_o.compare_valid || (u_reader_o.compare_stored[0] == u_reader_m.compare_stored[0]));
  end

endmodule
