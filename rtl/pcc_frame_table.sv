module pcc_frame_table
  import pcc_pkg::*;
(
  input  logic                                          core_clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  input  logic                                          store,
  input  logic [SYMBOL_INDEX_BITS-1:0]                  store_start,
  input  logic [4:0]                                    store_modcod,
  input  logic [FRAME_POINTER_BITS-1:0]                 release_pointer,
  output logic [FRAME_POINTER_BITS-1:0]                 write_pointer,
  output logic                                          overflow_event,

  input  logic [FRAME_GROUP_BITS-1:0]                   read_group,
  output logic [FRAME_GROUP-1:0][SYMBOL_INDEX_BITS-1:0] read_start,
  output logic [FRAME_GROUP-1:0][4:0]                   read_modcod,
  output logic [FRAME_GROUP-1:0]                        read_lost,
  output logic [FRAME_GROUP-1:0]                        read_valid
);

  localparam int SLOT_BITS = FRAME_POINTER_BITS - 1;

  // store or overflow
  logic                 full;
  logic                 accept;
  logic                 overflow;
  logic [SLOT_BITS-1:0] slot;
  logic [SLOT_BITS-1:0] newest;

  assign slot = write_pointer[SLOT_BITS-1:0];
  assign newest = slot - 1'b1;
  assign full = (slot == release_pointer[SLOT_BITS-1:0]) & (write_pointer[SLOT_BITS] != release_pointer[SLOT_BITS]);
  assign accept = store & ~full;
  assign overflow = store & full;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= overflow;
      if (accept) begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  // entries
  logic [FRAME_ENTRIES-1:0][SYMBOL_INDEX_BITS-1:0] entry_start;
  logic [FRAME_ENTRIES-1:0][4:0]                   entry_modcod;
  logic [FRAME_ENTRIES-1:0]                        entry_valid;
  logic [FRAME_ENTRIES-1:0]                        entry_lost;

  for (genvar entry = 0; entry < FRAME_ENTRIES; entry++) begin : u_entry
    logic                         entry_write;
    logic                         entry_clock;
    logic [SYMBOL_INDEX_BITS-1:0] start;
    logic [4:0]                   modcod;
    logic                         valid;
    logic                         lost;

    assign entry_write = accept & (slot == SLOT_BITS'(entry));

    pcc_clock_gate u_gate (
      .clock(core_clk),
      .enable(entry_write),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        start <= '0;
        modcod <= '0;
        valid <= 1'b0;
      end else begin
        start <= store_start;
        modcod <= store_modcod;
        valid <= 1'b1;
      end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        lost <= 1'b0;
      end else if (entry_write) begin
        lost <= 1'b0;
      end else if (overflow & (newest == SLOT_BITS'(entry))) begin
        lost <= 1'b1;
      end
    end

    assign entry_start[entry] = start;
    assign entry_modcod[entry] = modcod;
    assign entry_valid[entry] = valid;
    assign entry_lost[entry] = lost;
  end

  // group read
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_start <= '0;
      read_modcod <= '0;
      read_lost <= '0;
      read_valid <= '0;
    end else begin
      for (int offset = 0; offset < FRAME_GROUP; offset++) begin
        read_start[offset] <= entry_start[{read_group, FRAME_OFFSET_BITS'(offset)}];
        read_modcod[offset] <= entry_modcod[{read_group, FRAME_OFFSET_BITS'(offset)}];
        read_lost[offset] <= entry_lost[{read_group, FRAME_OFFSET_BITS'(offset)}];
        read_valid[offset] <= entry_valid[{read_group, FRAME_OFFSET_BITS'(offset)}];
      end
    end
  end

endmodule
