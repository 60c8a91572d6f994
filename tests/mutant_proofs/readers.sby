[tasks]
base
step

[options]
base: mode bmc
step: mode prove
depth 8
multiclock on

[engines]
base: abc bmc3
step: smtbmc --induction yices

[script]
read_verilog -formal start.v
read_slang --top readers_proof --ignore-timing cells.sv pcc_pkg.sv pcc_clock_gate.sv pcc_sine_table.sv pcc_mac_lane.sv pcc_tracker.sv pcc_canceller.sv pcc_estimator.sv pcc_updater.sv readers_proof.sv
chformal -remove a:src=*pcc_*
prep -top readers_proof
memory_map
opt_clean

[files]
start.v
cells.sv
readers_proof.sv
pcc_pkg.sv
pcc_clock_gate.sv
pcc_sine_table.sv
pcc_mac_lane.sv
pcc_tracker.sv
pcc_canceller.sv
pcc_estimator.sv
pcc_updater.sv
