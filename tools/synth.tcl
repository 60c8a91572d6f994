# run as: gatesyn tools/synth.tcl
proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "synthesis needs $name"
  }
  return [string trim $::env($name)]
}

set out_dir [setting SYNTH_OUT_DIR]
file mkdir $out_dir

set_thread_count [setting SYNTH_THREADS]

# slow corner first, since the first library sets the units
read_liberty [setting SYNTH_CELL_LIB]
foreach lib [setting SYNTH_MACRO_LIBS] {
  read_liberty $lib
}

# wires from the technology, not the library's wire load model
read_lef -tech [setting SYNTH_TECH_LEF]
read_lef -library [setting SYNTH_CELL_LEF]
foreach lef [setting SYNTH_MACRO_LEFS] {
  read_lef -library $lef
}

# scan flops come in after the floorplan, and hold cells only from repair
set_dont_use [setting SYNTH_DONT_USE]

# keep every register of the source so the rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_flatten_separator .
read_rtl -top [setting SYNTH_TOP] -arrays words -ignore_assertions {*}[setting SYNTH_SOURCES]
link_design [setting SYNTH_TOP]

read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

synthesize -stages $out_dir/stages

write_netlist -flat $out_dir/[setting SYNTH_TOP].v
report_cell_usage -flat > $out_dir/cells.rpt
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
