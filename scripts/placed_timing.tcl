# run as: openroad -exit scripts/placed_timing.tcl, with PLACED_DEF and MODE set
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}

# slow corner views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_def $::env(PLACED_DEF)
read_sdc constraints/$::env(MODE).sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# summary
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# worst paths, one for each endpoint
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3

# where the delay goes on the worst path into a flop or macro, since a latch borrows to zero slack
foreach candidate [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  set end_cell [get_property [get_cells -of_objects [get_property $candidate endpoint]] ref_name]
  if {![string match sg13g2_dl* $end_cell]} {
    set path $candidate
    break
  }
}
set cell_delay 0.0
set buffer_delay 0.0
set buffers 0
set wire_delay 0.0
set depth 0
set previous ""
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set arrival [get_property $point arrival]
  if {$previous ne ""} {
    set step [expr {$arrival - [lindex $previous 1]}]
    if {[get_property $pin direction] eq "output"} {
      set cell_delay [expr {$cell_delay + $step}]
      incr depth
      if {[string match sg13g2_buf* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set buffer_delay [expr {$buffer_delay + $step}]
        incr buffers
      }
    } else {
      set wire_delay [expr {$wire_delay + $step}]
    }
  }
  if {$previous eq ""} {
    set launch $arrival
  }
  set previous [list $pin $arrival]
}
puts [format "worst path: %s to %s, slack %.3f ns" \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
puts [format "  launch %.3f ns, then %d cells (%d buffers), %.3f ns in cells (%.3f in buffers), %.3f ns in wires" \
  $launch $depth $buffers $cell_delay $buffer_delay $wire_delay]
