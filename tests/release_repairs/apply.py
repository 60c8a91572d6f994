#!/usr/bin/env python3
import argparse
import pathlib
import sys

DELAY_COMPARE = [
    ("    if (hwdata[17:0] < 18'(DELAY_MIN)) begin\n", "    if (hwdata < 32'(DELAY_MIN)) begin\n"),
    ("    if (hwdata[17:0] > 18'(DELAY_MAX)) begin\n", "    if (hwdata > 32'(DELAY_MAX)) begin\n"),
]

HOST_DECLARATIONS = (
    "  logic                     host_blocked;\n"
    "  logic                     host_read_start;\n"
    "  logic                     host_write_start;\n",
    "  logic                     host_idle;\n"
    "  logic                     host_read_start;\n"
    "  logic                     host_read_forward;\n"
    "  logic                     host_write_start;\n",
)

# release 3.0 has no memory test, so host_idle has no test_select term
ARBITRATION = (
    "  // port arbitration, filter and update reads first, then host reads\n"
    "  logic                     read_request;\n"
    "  logic [TAP_ADDR_BITS-1:0] read_request_address;\n"
    "\n"
    "  assign read_request = filter_read | update_read;\n"
    "  assign read_request_address = update_read ? update_address : filter_address;\n"
    "  assign host_blocked = ~host_pending | ~taps_cleared | word_pending(host_address, pending_branch, pending_written, pending_read);\n"
    "  assign host_read_start = ~host_blocked & ~host_write & ~read_request;\n"
    "  assign host_write_start = ~host_blocked & host_write & ~tap_write & ~(read_request & (read_request_address == host_address));\n",
    "  // port arbitration, filter and update reads first, then host accesses\n"
    "  // A host read takes any cycle in which port A is free. One of a word whose\n"
    "  // write-back is still to come returns the word as it was before the update. Where\n"
    "  // port B writes the word back in that cycle, the read takes the write-back data and\n"
    "  // leaves port A idle, so that the ports never address one word in one cycle. A host\n"
    "  // write waits while the update has read its word and not yet written it back.\n"
    "  logic                     read_request;\n"
    "  logic [TAP_ADDR_BITS-1:0] read_request_address;\n"
    "\n"
    "  assign read_request = filter_read | update_read;\n"
    "  assign read_request_address = update_read ? update_address : filter_address;\n"
    "  assign host_idle = ~host_pending | ~taps_cleared;\n"
    "  assign host_read_start = ~host_idle & ~host_write & ~read_request;\n"
    "  assign host_read_forward = host_read_start & tap_write & (tap_write_address == host_address);\n"
    "  assign host_write_start = ~host_idle & host_write & ~word_pending(host_address, pending_branch, pending_written, pending_read)\n"
    "    & ~tap_write & ~(read_request & (read_request_address == host_address));\n",
)

PORT_A_HOST = (
    "    end else if (host_read_start) begin\n"
    "      read_enable <= host_lanes;\n",
    "    end else if (host_read_start & ~host_read_forward) begin\n"
    "      read_enable <= host_lanes;\n",
)

FORWARD_REGISTERS = (
    "  // host completion, reads two cycles after the macro access\n",
    "  // a host read's copy of the write-back data\n"
    "  logic                     host_forwarded;\n"
    "  logic [TAP_WORD_BITS-1:0] host_forward_data;\n"
    "\n"
    "  always_ff @(posedge core_clk or negedge rst_n) begin\n"
    "    if (!rst_n) begin\n"
    "      host_forwarded <= 1'b0;\n"
    "      host_forward_data <= '0;\n"
    "    end else if (host_read_start) begin\n"
    "      host_forwarded <= host_read_forward;\n"
    "      for (int lane = 0; lane < LANES; lane++) begin\n"
    "        if (host_read_forward & host_lanes[lane]) begin\n"
    "          host_forward_data <= tap_write_data[lane * TAP_WORD_BITS +: TAP_WORD_BITS];\n"
    "        end\n"
    "      end\n"
    "    end\n"
    "  end\n"
    "\n"
    "  // host completion, reads two cycles after the macro access\n",
)

FORWARD_RESULT = (
    "        tap_read_data = read_data[lane * TAP_WORD_BITS +: TAP_WORD_BITS];\n"
    "      end\n"
    "    end\n"
    "  end\n",
    "        tap_read_data = read_data[lane * TAP_WORD_BITS +: TAP_WORD_BITS];\n"
    "      end\n"
    "    end\n"
    "    if (host_forwarded) begin\n"
    "      tap_read_data = host_forward_data;\n"
    "    end\n"
    "  end\n",
)

# a host read may address a pending word, so the check covers filter and update reads
READ_CHECK = (
    "disable iff (!rst_n) !((|read_enable) & word_pending(read_address,",
    "disable iff (!rst_n) !((|read_enable) & $past(read_request) & word_pending(read_address,",
)

# name: file, edits, texts that must be gone afterwards
REPAIRS = {
    "delay": ("pcc_ahb_slave.sv", DELAY_COMPARE, ["hwdata[17:0] <", "hwdata[17:0] >"]),
    "taps": (
        "pcc_tap_memory.sv",
        [HOST_DECLARATIONS, ARBITRATION, PORT_A_HOST, FORWARD_REGISTERS, FORWARD_RESULT, READ_CHECK],
        ["host_blocked", "(|read_enable) & word_pending("],
    ),
}


def fail(message):
    sys.exit(f"apply.py: {message}")


def repair(folder, name):
    file_name, edits, gone = REPAIRS[name]
    path = folder / file_name
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()

    for old, new in edits:
        count = text.count(old)
        if count != 1:
            fail(f"{file_name}: expected one match of {old.splitlines()[0].strip()!r}, found {count}")
        text = text.replace(old, new)

    for old, new in edits:
        if new not in text:
            fail(f"{file_name}: the edit {new.splitlines()[0].strip()!r} did not take")
    for old in gone:
        if old in text:
            fail(f"{file_name}: {old!r} is still there")

    path.write_text(text)
    print(f"apply.py: {name} repaired in {path}")


def main():
    parser = argparse.ArgumentParser(description="Apply the DELAY clamp and host tap read repairs to release 3.0's RTL.")
    parser.add_argument("rtl", type=pathlib.Path, help="extracted rtl folder of release 3.0")
    parser.add_argument("--only", choices=sorted(REPAIRS), action="append",
                        help="apply only this repair (repeatable)")
    arguments = parser.parse_args()

    if not arguments.rtl.is_dir():
        fail(f"no folder {arguments.rtl}")
    identifier = arguments.rtl / "pcc_ahb_slave.sv"
    if identifier.is_file() and "32'h5043_0003" not in identifier.read_text():
        fail(f"{arguments.rtl} is not release 3.0 (no identifier 0x5043_0003)")

    for name in arguments.only or sorted(REPAIRS):
        repair(arguments.rtl, name)


main()
