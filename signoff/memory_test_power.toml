include = ["signoff/deutzia_pcc.limits.toml", "signoff/decks_$decks.toml", "signoff/deutzia_pcc_block.toml"]
design = "design.json"
patience = 8

[vars]
decks = "release"

# Power and static IR drop while the memory test runs in mode A, for the integration
# notes: run with --only power,ir and an --out of its own. The window lies inside
# the test of queue macro 0, which stands for eight of the ten macros and 94% of
# the full test's cycles; the bench's memory_power run tests that macro alone and
# prints the bounds.
[power]
workload = "+test=memory_power"
from_ns = "memory_window_from_ns"
to_ns = "memory_window_to_ns"
