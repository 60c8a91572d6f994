// Prints when the tap macros are accessed in a bench run, so that a power
// window can be read as times: the first and last access, and the accesses
// in each 10 us bin.
module tap_monitor (
  input logic clock,
  input logic read_enable,
  input logic write_enable
);
  localparam real BIN_NS = 10000.0;
  real first_ns = -1.0;
  real last_ns = -1.0;
  int reads = 0;
  int writes = 0;
  int bin = -1;
  int bin_reads = 0;
  int bin_writes = 0;

  always @(posedge clock) begin
    if (read_enable || write_enable) begin
      if (first_ns < 0.0) first_ns = $realtime;
      last_ns = $realtime;
      if (int'($floor($realtime / BIN_NS)) != bin) begin
        if (bin >= 0) $display("tap bin %m %0d us reads %0d writes %0d", bin * 10, bin_reads, bin_writes);
        bin = int'($floor($realtime / BIN_NS));
        bin_reads = 0;
        bin_writes = 0;
      end
      bin_reads += read_enable;
      bin_writes += write_enable;
      reads += read_enable;
      writes += write_enable;
    end
  end

  final begin
    if (bin >= 0) $display("tap bin %m %0d us reads %0d writes %0d", bin * 10, bin_reads, bin_writes);
    $display("tap window %m first %0.3f ns last %0.3f ns reads %0d writes %0d", first_ns, last_ns, reads, writes);
  end
endmodule

bind pcc_sram_tap tap_monitor u_tap_monitor (
  .clock(clock),
  .read_enable(read_enable),
  .write_enable(write_enable)
);
