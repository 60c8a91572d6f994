# run as: openroad -exit scripts/clock_report.tcl, or in the router, with CLOCK_DEF, MODE
# and CORNER set, and CLOCK_SPEF for extracted wires; exits with 1 above the limits
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
set mode $::env(MODE)
set corner $::env(CORNER)
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 3.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]

# views of one corner
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
  read_liberty $sram/lib/${macro}_$macro_corner.lib
}
read_def $::env(CLOCK_DEF)

# the mode as built, with the tree's clocks
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# extracted wires, or estimates as the flow makes them
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} elseif {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
} else {
  # The trunk and the upper levels of the trees are routed on Metal4 and Metal5, whose
  # resistance is a quarter of the platform's clock wire estimate.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}

# clock pins of registers and macros on a clock
proc clock_sinks { clock_name } {
  all_registers -clock $clock_name -clock_pins
}

# insertion from the clock port and spread over the sinks, rising edges
proc clock_figures { clock_name } {
  set sinks [clock_sinks $clock_name]
  set late {}
  set early {}
  foreach pin $sinks {
    lappend late [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    lappend early [get_property $pin arrival_min_rise]
  }
  set late [lsort -real -index 0 $late]
  set first [lindex $late 0]
  set last [lindex $late end]
  set macro_arrivals [lmap item $late { expr {[string match *u_macro* [lindex $item 1]] ? [lindex $item 0] : [continue]} }]
  dict create sinks [llength $sinks] \
    earliest [lindex $first 0] earliest_pin [lindex $first 1] \
    latest [lindex $last 0] latest_pin [lindex $last 1] \
    skew [expr {[lindex $last 0] - [lindex $first 0]}] \
    mean [expr {[tcl::mathop::+ {*}[lmap item $late { lindex $item 0 }]] / [llength $late]}] \
    skew_with_derates [expr {[lindex $last 0] - [tcl::mathfunc::min {*}$early]}] \
    macros [llength $macro_arrivals] \
    macro_range [expr {[llength $macro_arrivals] ? "[format %.3f [tcl::mathfunc::min {*}$macro_arrivals]] to [format %.3f [tcl::mathfunc::max {*}$macro_arrivals]]" : "none"}]
}

set source_port [dict get {func_A clk_a func_B clk_b} $mode]
set core [clock_figures core_clk]
set ahb [clock_figures hclk]

puts "clock report: $mode, $corner corner, from port $source_port"
puts [format "  core_clk: %d sinks (%d macro pins), insertion %.3f to %.3f ns, skew %.3f ns (%.3f with derates)" \
  [dict get $core sinks] [dict get $core macros] [dict get $core earliest] [dict get $core latest] \
  [dict get $core skew] [dict get $core skew_with_derates]]
puts "  core_clk: macro pins [dict get $core macro_range] ns"
puts "  core_clk: earliest [dict get $core earliest_pin], latest [dict get $core latest_pin]"
# the forwarded clock leads the mean register arrival by the tree below the root
set forward_driver [get_pins -of_objects [get_nets core_clk_out] -filter "direction == output"]
set forward_wire 0.0
foreach edge [get_timing_edges -from $forward_driver -to [get_ports core_clk_out]] {
  foreach arc [$edge timing_arcs] {
    if {[$arc to_edge_name] eq "rise"} {
      set forward_wire [expr {[lindex [$edge arc_delays $arc] end] * 1e9}]
    }
  }
}
set forwarded [expr {[get_property $forward_driver arrival_max_rise] + $forward_wire}]
puts [format "  core_clk_out: arrival %.3f ns, mean register arrival %.3f ns, lead %.3f ns" \
  $forwarded [dict get $core mean] [expr {[dict get $core mean] - $forwarded}]]
# segments of the insertion: the mux, and the trunk up to the taps
set root_arrival [get_property [get_pins u_clock_mux.u_core_select.u_cell/Y] arrival_max_rise]
set tap_arrivals [lmap pin [get_pins clock_tap_*/A] { get_property $pin arrival_max_rise }]
puts [format "  core_clk: mux output %.3f ns, tap inputs %.3f to %.3f ns" $root_arrival \
  [tcl::mathfunc::min {*}$tap_arrivals] [tcl::mathfunc::max {*}$tap_arrivals]]
puts [format "  hclk: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns" \
  [dict get $ahb sinks] [dict get $ahb earliest] [dict get $ahb latest] [dict get $ahb skew]]

# The tap macros are written on port B and read on port A one cycle later, so the
# two port clocks of each macro are held to the register skew limit.
set port_skew 0.0
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_2P_*"] {
  set name [get_full_name $macro]
  set read_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set write_arrival [get_property [get_pins $name/B_CLK] arrival_max_rise]
  puts [format "  tap macro %s: A_CLK %.3f ns, B_CLK %.3f ns, apart %.3f ns" $name $read_arrival $write_arrival \
    [expr {abs($read_arrival - $write_arrival)}]]
  set port_skew [expr {max($port_skew, abs($read_arrival - $write_arrival))}]
}

set failed 0
if {![llength [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_2P_*"]]} {
  puts "FAIL no tap macro found"
  set failed 1
}
if {$port_skew > $skew_limit} {
  puts [format "FAIL tap macro port clocks %.3f ns apart, above %.3f ns" $port_skew $skew_limit]
  set failed 1
}
if {[dict get $core latest] > $insertion_limit} {
  puts [format "FAIL insertion %.3f ns above %.3f ns" [dict get $core latest] $insertion_limit]
  set failed 1
}
if {[dict get $core skew] > $skew_limit} {
  puts [format "FAIL skew %.3f ns above %.3f ns" [dict get $core skew] $skew_limit]
  set failed 1
}
if {!$failed} {
  puts [format "PASS insertion limit %.3f ns, skew limit %.3f ns" $insertion_limit $skew_limit]
}
exit $failed
