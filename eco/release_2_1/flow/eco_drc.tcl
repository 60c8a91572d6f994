read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DIR)/eco.def
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# The router only judged its own wires against the shapes that it was given, so
# the spliced layout is checked again over the box of every routed net.
set xs {}
set ys {}
set routed [open $::env(ECO_DIR)/routed_nets.txt]
while {[gets $routed name] >= 0} {
  set net [$block findNet [string trim $name]]
  if {$net eq "NULL"} {
    error "eco drc: no net $name"
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
close $routed
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set margin 20000
drt::check_drc -output_file $::env(ECO_DIR)/eco_drc.rpt -box [list [expr {[lindex $xs 0] - $margin}] \
  [expr {[lindex $ys 0] - $margin}] [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]]
set violations 0
if {[file exists $::env(ECO_DIR)/eco_drc.rpt]} {
  set report [open $::env(ECO_DIR)/eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
} else {
  error "eco drc: no report"
}
puts "eco drc: $violations violations over [expr {([lindex $xs end] - [lindex $xs 0]) / 1000}] x [expr {([lindex $ys end] - [lindex $ys 0]) / 1000}] um"
exit [expr {$violations > 0}]
