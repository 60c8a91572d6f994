module pcc_reader
  import pcc_pkg::*;
(
  input  logic                                          core_clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  input  logic [SYMBOL_INDEX_BITS-1:0]                  cfg_delay,
  input  logic                                          restart,
  input  logic                                          advance,
  output logic [WINDOW*SYMBOL_BITS-1:0]                 window_i,
  output logic [WINDOW*SYMBOL_BITS-1:0]                 window_q,
  output logic [WINDOW-1:0]                             window_freeze,
  output logic                                          window_valid,

  input  logic [SYMBOL_INDEX_BITS-1:0]                  symbol_count,
  input  logic                                          symbol_count_wrapped,

  output logic                                          queue_read,
  output logic [QUEUE_BANK_BITS-1:0]                    queue_read_bank,
  output logic [QUEUE_ADDRESS_BITS-1:0]                 queue_read_address,
  input  logic [QUEUE_WORD_BITS-1:0]                    queue_read_data,
  input  logic                                          queue_read_valid,

  output logic [FRAME_GROUP_BITS-1:0]                   table_group,
  input  logic [FRAME_GROUP-1:0][SYMBOL_INDEX_BITS-1:0] table_start,
  input  logic [FRAME_GROUP-1:0][4:0]                   table_modcod,
  input  logic [FRAME_GROUP-1:0]                        table_lost,
  input  logic [FRAME_GROUP-1:0]                        table_valid,
  input  logic [FRAME_POINTER_BITS-1:0]                 table_write_pointer,
  output logic [FRAME_POINTER_BITS-1:0]                 table_release_pointer
);

  localparam int INDEX_BITS = SYMBOL_INDEX_BITS;
  localparam int POINTER_BITS = FRAME_POINTER_BITS;
  localparam int OFFSET_BITS = FRAME_OFFSET_BITS;
  localparam int WORD_INDEX_BITS = INDEX_BITS - QUEUE_LANE_BITS;
  localparam int BEHIND_BITS = $clog2(WINDOW) + 1;
  localparam int POSITION_BITS = $clog2(HEADER_SYMBOLS + 1);

  typedef logic [INDEX_BITS-1:0]    index_t;
  typedef logic [POINTER_BITS-1:0]  pointer_t;
  typedef logic [POSITION_BITS-1:0] position_t;

  typedef enum logic [1:0] {
    IDLE,
    START,
    SEARCH,
    RUN
  } state_t;

  state_t state;
  state_t state_next;

  // restart
  index_t              target_age;
  index_t              reference;
  index_t              emit_index;
  logic [INDEX_BITS:0] oldest;
  logic                search_finish;

  // the oldest window symbol is W - DELAY - 33, and W is the index in the cycle after the restart edge
  assign oldest = {1'b0, symbol_count} - {1'b0, target_age};

  always_comb begin
    state_next = state;
    if (restart) begin
      state_next = START;
    end else begin
      case (state)
        START:   state_next = SEARCH;
        SEARCH:  state_next = search_finish ? RUN : SEARCH;
        default: state_next = state;
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      target_age <= '0;
      reference <= '0;
    end else begin
      state <= state_next;
      if (restart) begin
        target_age <= cfg_delay + index_t'(WINDOW - 1);
      end
      if (state == START) begin
        reference <= symbol_count;
      end
    end
  end

  // behind counts the symbols still to shift in before the window matches the pointer
  logic                    raw_valid;
  logic [3:0]              raw_value;
  logic [4:0]              raw_modcod;
  logic                    raw_blank;
  logic                    raw_header;
  logic                    raw_odd;
  logic [POINTER_BITS-1:0] raw_release;
  logic                    shift;
  logic [BEHIND_BITS-1:0]  behind;
  logic [BEHIND_BITS-1:0]  behind_next;
  index_t                  shift_index;
  index_t                  shift_index_next;
  logic                    negative;
  logic                    negative_next;
  logic                    written;

  assign shift = (state == RUN) & raw_valid & ((behind != '0) | advance);

  always_comb begin
    behind_next = behind;
    shift_index_next = shift_index + index_t'(shift);
    negative_next = negative & ~(shift & (&shift_index));
    if (state == START) begin
      behind_next = BEHIND_BITS'(WINDOW) + BEHIND_BITS'(advance);
      shift_index_next = oldest[INDEX_BITS-1:0];
      negative_next = oldest[INDEX_BITS];
    end else if (state != IDLE) begin
      behind_next = behind + BEHIND_BITS'(advance) - BEHIND_BITS'(shift);
    end
  end

  assign written = symbol_count_wrapped | (~negative_next & (shift_index_next >= index_t'(WINDOW)));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      behind <= '0;
      shift_index <= '0;
      negative <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      behind <= behind_next;
      shift_index <= shift_index_next;
      negative <= negative_next;
      window_valid <= (state_next == RUN) & (behind_next == '0) & written;
    end
  end

  // frame search from the newest entry backwards
  // four entries a cycle keep a search of all 64 entries and the 34 shifts within the 68-cycle reload
  pointer_t                                  search_pointer;
  logic [POINTER_BITS-1:0]                   search_left;
  logic [OFFSET_BITS-1:0]                    search_top;
  logic [POINTER_BITS-1:0]                   search_count;
  logic                                      search_issue;
  logic                                      probe_valid;
  pointer_t                                  probe_base;
  logic [OFFSET_BITS-1:0]                    probe_top;
  logic [OFFSET_BITS-1:0]                    probe_bottom;
  logic                                      probe_last;
  logic                                      compare_valid;
  pointer_t                                  compare_base;
  logic [OFFSET_BITS-1:0]                    compare_top;
  logic [OFFSET_BITS-1:0]                    compare_bottom;
  logic                                      compare_last;
  logic [FRAME_GROUP-1:0][INDEX_BITS-1:0]    compare_age;
  logic [FRAME_GROUP-1:0]                    compare_reached;
  logic [FRAME_GROUP-1:0][POSITION_BITS-1:0] compare_position;
  logic [FRAME_GROUP-1:0]                    compare_stored;
  logic [FRAME_GROUP-1:0][4:0]               compare_modcod;
  logic [FRAME_GROUP-1:0]                    compare_lost;
  index_t                                    previous_age;

  assign search_top = search_pointer[OFFSET_BITS-1:0];
  assign search_count = (search_left > POINTER_BITS'(search_top) + 1'b1) ? POINTER_BITS'(search_top) + 1'b1 : search_left;
  assign search_issue = (state == SEARCH) & (search_left != '0);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_pointer <= '0;
      search_left <= '0;
      probe_valid <= 1'b0;
      probe_base <= '0;
      probe_top <= '0;
      probe_bottom <= '0;
      probe_last <= 1'b0;
    end else begin
      if (state == START) begin
        search_pointer <= table_write_pointer - 1'b1;
        search_left <= POINTER_BITS'(FRAME_ENTRIES);
      end else if (search_issue) begin
        search_pointer <= search_pointer - search_count;
        search_left <= search_left - search_count;
      end
      probe_valid <= search_issue & (state_next == SEARCH);
      probe_base <= {search_pointer[POINTER_BITS-1:OFFSET_BITS], OFFSET_BITS'(0)};
      probe_top <= search_top;
      probe_bottom <= search_top + 1'b1 - search_count[OFFSET_BITS-1:0];
      probe_last <= search_left == search_count;
    end
  end

  // ages relative to W at the restart, and the position of the oldest window symbol in each frame
  logic [FRAME_GROUP-1:0][INDEX_BITS-1:0] probe_age;
  logic [FRAME_GROUP-1:0][INDEX_BITS-1:0] probe_distance;

  always_comb begin
    for (int offset = 0; offset < FRAME_GROUP; offset++) begin
      probe_age[offset] = reference - table_start[offset];
      probe_distance[offset] = emit_index - table_start[offset];
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_base <= '0;
      compare_top <= '0;
      compare_bottom <= '0;
      compare_last <= 1'b0;
      compare_age <= '0;
      compare_reached <= '0;
      compare_position <= '0;
      compare_stored <= '0;
      compare_modcod <= '0;
      compare_lost <= '0;
    end else begin
      compare_valid <= probe_valid & (state_next == SEARCH);
      compare_base <= probe_base;
      compare_top <= probe_top;
      compare_bottom <= probe_bottom;
      compare_last <= probe_last;
      compare_age <= probe_age;
      for (int offset = 0; offset < FRAME_GROUP; offset++) begin
        compare_reached[offset] <= probe_age[offset] >= target_age;
        if (probe_distance[offset] > index_t'(HEADER_SYMBOLS)) begin
          compare_position[offset] <= position_t'(HEADER_SYMBOLS);
        end else begin
          compare_position[offset] <= probe_distance[offset][POSITION_BITS-1:0];
        end
      end
      compare_stored <= table_valid;
      compare_modcod <= table_modcod;
      compare_lost <= table_lost;
    end
  end

  // an entry is in order while its age grows from the newest entry backwards
  logic [FRAME_GROUP-1:0][INDEX_BITS-1:0] newer_age;
  logic [FRAME_GROUP-1:0]                 in_order;
  logic [FRAME_GROUP-1:0]                 stop;
  logic [OFFSET_BITS-1:0]                 hit;
  logic                                   stopped;
  logic                                   found;

  assign newer_age = {previous_age, compare_age[FRAME_GROUP-1:1]};

  always_comb begin
    hit = '0;
    stopped = 1'b0;
    for (int offset = 0; offset < FRAME_GROUP; offset++) begin
      if (compare_top == OFFSET_BITS'(offset)) begin
        in_order[offset] = compare_stored[offset] & (compare_age[offset] > previous_age);
      end else begin
        in_order[offset] = compare_stored[offset] & (compare_age[offset] > newer_age[offset]);
      end
      stop[offset] = (OFFSET_BITS'(offset) >= compare_bottom) & (OFFSET_BITS'(offset) <= compare_top) & (~in_order[offset] | compare_reached[offset]);
      if (stop[offset]) begin
        hit = OFFSET_BITS'(offset);
        stopped = 1'b1;
      end
    end
  end

  assign search_finish = (state == SEARCH) & compare_valid & (stopped | compare_last);
  assign found = stopped & in_order[hit];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_age <= '0;
    end else if (state == START) begin
      previous_age <= '0;
    end else if (compare_valid) begin
      previous_age <= compare_age[compare_bottom];
    end
  end

  // frame of the next symbol to emit, unless the next entry starts at it
  logic                        emit;
  pointer_t                    frame_entry;
  logic                        frame_inside;
  logic [4:0]                  frame_modcod;
  logic                        frame_lost;
  position_t                   frame_position;
  pointer_t                    next_entry;
  logic [OFFSET_BITS-1:0]      next_offset;
  logic [FRAME_GROUP_BITS-1:0] table_group_seen;
  pointer_t                    write_pointer_seen;
  logic                        table_fresh;
  logic                        next_starts;
  pointer_t                    entry_here;
  logic                        inside_here;
  logic [4:0]                  modcod_here;
  logic                        lost_here;
  position_t                   position_here;

  assign next_entry = frame_entry + 1'b1;
  assign next_offset = next_entry[OFFSET_BITS-1:0];
  assign table_group = (state == SEARCH) ? search_pointer[POINTER_BITS-2:OFFSET_BITS] : next_entry[POINTER_BITS-2:OFFSET_BITS];
  assign table_fresh = table_group_seen == next_entry[POINTER_BITS-2:OFFSET_BITS];
  assign next_starts = (next_entry != write_pointer_seen) & table_valid[next_offset] & (table_start[next_offset] == emit_index);

  assign entry_here = next_starts ? next_entry : frame_entry;
  assign inside_here = next_starts | frame_inside;
  assign modcod_here = next_starts ? table_modcod[next_offset] : frame_modcod;
  assign lost_here = next_starts ? table_lost[next_offset] : frame_lost;
  assign position_here = next_starts ? '0 : frame_position;

  // the table keeps entries from the frame of the newest window symbol on
  // after a restart the old value holds through the search and then the frame of the oldest reloaded symbol, so no entry the reload needs is overwritten
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_group_seen <= '0;
      write_pointer_seen <= '0;
      frame_entry <= '1;
      frame_inside <= 1'b0;
      frame_modcod <= '0;
      frame_lost <= 1'b0;
      frame_position <= '0;
      table_release_pointer <= '0;
    end else begin
      table_group_seen <= table_group;
      write_pointer_seen <= table_write_pointer;
      if (search_finish) begin
        if (stopped) begin
          frame_entry <= compare_base | pointer_t'(hit);
          frame_inside <= found;
          table_release_pointer <= (compare_base | pointer_t'(hit)) + pointer_t'(!found);
        end else begin
          frame_entry <= search_pointer;
          frame_inside <= 1'b0;
          table_release_pointer <= search_pointer + 1'b1;
        end
        frame_modcod <= compare_modcod[hit];
        frame_lost <= compare_lost[hit];
        frame_position <= compare_position[hit];
      end else if (emit) begin
        frame_entry <= entry_here;
        frame_inside <= inside_here;
        frame_modcod <= modcod_here;
        frame_lost <= lost_here;
        frame_position <= (position_here == position_t'(HEADER_SYMBOLS)) ? position_here : position_here + 1'b1;
      end
      if (shift) begin
        table_release_pointer <= raw_release;
      end
    end
  end

  // the current word holds emit_index and the queue output register the word after it
  logic                       current_valid;
  logic                       following_valid;
  logic                       read_busy;
  logic                       read_stale;
  logic                       word_done;
  logic                       word_arrived;
  logic                       load_current;
  logic                       fetch;
  logic [WORD_INDEX_BITS-1:0] fetch_word;
  logic                       current_clock;
  logic [QUEUE_WORD_BITS-1:0] current_word;

  assign word_done = emit & (&emit_index[QUEUE_LANE_BITS-1:0]);
  assign word_arrived = queue_read_valid & ~read_stale;
  assign load_current = (word_done & following_valid) | (word_arrived & (~current_valid | word_done));
  assign fetch = ((state == SEARCH) | (state == RUN)) & ~restart & ~read_busy & ~following_valid;
  assign fetch_word = emit_index[INDEX_BITS-1:QUEUE_LANE_BITS] + WORD_INDEX_BITS'(current_valid);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      following_valid <= 1'b0;
      read_busy <= 1'b0;
      read_stale <= 1'b0;
      queue_read <= 1'b0;
      queue_read_bank <= '0;
      queue_read_address <= '0;
    end else begin
      queue_read <= fetch;
      if (fetch) begin
        {queue_read_bank, queue_read_address} <= fetch_word;
        read_busy <= 1'b1;
      end else if (queue_read_valid) begin
        read_busy <= 1'b0;
      end

      if (restart) begin
        current_valid <= 1'b0;
        following_valid <= 1'b0;
        read_stale <= read_busy & ~queue_read_valid;
      end else begin
        if (queue_read_valid) begin
          read_stale <= 1'b0;
        end
        if (word_done) begin
          current_valid <= following_valid | word_arrived;
          following_valid <= 1'b0;
        end else if (word_arrived) begin
          current_valid <= 1'b1;
          following_valid <= current_valid;
        end
      end
    end
  end

  pcc_clock_gate u_word_gate (
    .clock(core_clk),
    .enable(load_current),
    .test_enable(scan_en),
    .gated_clock(current_clock)
  );

  always_ff @(posedge current_clock or negedge rst_n) begin
    if (!rst_n) begin
      current_word <= '0;
    end else begin
      current_word <= queue_read_data;
    end
  end

  // raw symbol ahead of the window
  assign emit = (state == RUN) & current_valid & table_fresh & (~raw_valid | shift);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_index <= '0;
      raw_valid <= 1'b0;
      raw_value <= '0;
      raw_modcod <= '0;
      raw_blank <= 1'b0;
      raw_header <= 1'b0;
      raw_odd <= 1'b0;
      raw_release <= '0;
    end else begin
      if (state == START) begin
        emit_index <= oldest[INDEX_BITS-1:0];
      end else if (emit) begin
        emit_index <= emit_index + 1'b1;
      end

      if (restart) begin
        raw_valid <= 1'b0;
      end else if (emit) begin
        raw_valid <= 1'b1;
      end else if (shift) begin
        raw_valid <= 1'b0;
      end

      if (emit) begin
        raw_value <= current_word[4*emit_index[QUEUE_LANE_BITS-1:0] +: 4];
        raw_modcod <= modcod_here;
        raw_blank <= ~inside_here | lost_here;
        raw_header <= position_here < position_t'(HEADER_SYMBOLS);
        raw_odd <= position_here[0];
        raw_release <= entry_here + pointer_t'(!inside_here);
      end
    end
  end

  // mapped window
  logic signed [SYMBOL_BITS-1:0]      mapped_i;
  logic signed [SYMBOL_BITS-1:0]      mapped_q;
  logic                               mapped_freeze;
  logic                               window_clock;
  logic [WINDOW-1:0][SYMBOL_BITS-1:0] symbol_i;
  logic [WINDOW-1:0][SYMBOL_BITS-1:0] symbol_q;
  logic [WINDOW-1:0]                  symbol_freeze;

  pcc_mapper u_mapper (
    .value(raw_value),
    .modcod(raw_modcod),
    .header(raw_header),
    .odd(raw_odd),
    .blank(raw_blank),
    .point_i(mapped_i),
    .point_q(mapped_q),
    .freeze(mapped_freeze)
  );

  pcc_clock_gate u_window_gate (
    .clock(core_clk),
    .enable(shift),
    .test_enable(scan_en),
    .gated_clock(window_clock)
  );

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      symbol_i <= '0;
      symbol_q <= '0;
      symbol_freeze <= '0;
    end else begin
      symbol_i <= {symbol_i[WINDOW-2:0], mapped_i};
      symbol_q <= {symbol_q[WINDOW-2:0], mapped_q};
      symbol_freeze <= {symbol_freeze[WINDOW-2:0], mapped_freeze};
    end
  end

  assign window_i = symbol_i;
  assign window_q = symbol_q;
  assign window_freeze = symbol_freeze;

  // a loaded window always has its next symbol ready for an advance
  assert property (@(posedge core_clk) disable iff (!rst_n) !((state == RUN) && (behind == '0) && advance) || raw_valid);
  assert property (@(posedge core_clk) disable iff (!rst_n) !(advance && (&behind)));

endmodule
