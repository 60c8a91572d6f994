[tasks]
base
step
outputs

[options]
base: mode bmc
step: mode prove
outputs: mode bmc
~outputs: depth 12
outputs: depth 30
multiclock on

[engines]
base: abc bmc3
outputs: abc bmc3
step: smtbmc --induction yices

[script]
read_verilog -formal start.v
read_slang --top frame_table_proof --ignore-timing cells.sv pcc_pkg.sv pcc_clock_gate.sv pcc_mapper.sv pcc_frame_table.sv pcc_frame_table_mutant.sv pcc_reader.sv frame_table_proof.sv
chformal -remove a:src=*pcc_*
outputs: chformal -assert -remove * n:outputs_equal %d
prep -top frame_table_proof
memory_map
opt_clean

[files]
start.v
cells.sv
frame_table_proof.sv
pcc_frame_table_mutant.sv
pcc_pkg.sv
pcc_clock_gate.sv
pcc_mapper.sv
pcc_frame_table.sv
pcc_reader.sv
