include = ["signoff/deutzia_pcc.limits.toml", "signoff/decks_$decks.toml", "signoff/deutzia_pcc_block.toml"]
design = "design.json"
patience = 8

# -D decks=full runs the kit's extra DRC rules as well
[vars]
decks = "release"

# Steady part of the workload run: from 160 us to 470 us the two tap macros take
# 32 reads and 16 writes in every slot (tests/power_window). The run is cycle-exact
# at the ports, so the window holds for every release of the same function.
[power]
from_ns = 160000
to_ns = 470000

# Release 2.1's database measured with the same window gave 26.717 mW (run record
# r21), so releases 3.0 and 4.0 are held to 90% of it.
[[goal]]
figure = "power_mw"
max = 24.045
