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
read_verilog -formal start.v sram_tap_model.v
read_slang --top tap_memory_proof --ignore-timing cells.sv pcc_pkg.sv pcc_clock_gate.sv pcc_sram_tap.sv pcc_tap_memory.sv pcc_tap_memory_mutant.sv tap_memory_proof.sv
chformal -remove a:src=*pcc_*
prep -top tap_memory_proof
flatten
connect -set u_taps_m.u_lane[0].u_sram.u_macro.u_ram.read_word u_taps_o.u_lane[0].u_sram.u_macro.u_ram.read_word
connect -set u_taps_m.u_lane[1].u_sram.u_macro.u_ram.read_word u_taps_o.u_lane[1].u_sram.u_macro.u_ram.read_word
opt_clean

[files]
start.v
cells.sv
sram_tap_model.v
tap_memory_proof.sv
pcc_tap_memory_mutant.sv
pcc_pkg.sv
pcc_clock_gate.sv
pcc_sram_tap.sv
pcc_tap_memory.sv
