set views $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# timing of one mode and corner, from the view netlist, parasitics and constraints
if {$::env(VIEW_CHECK) eq "timing"} {
  set mode $::env(VIEW_MODE)
  set corner $::env(CORNER)
  set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
  lassign [dict get $corner_names $corner] cell_corner macro_corner

  read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty $platform/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_$macro_corner.lib
  read_liberty $sram_libs/RM_IHPSG13_2P_512x32_c2_bm_bist_$macro_corner.lib
  read_verilog $views/deutzia_pcc.v
  link_design deutzia_pcc
  read_spef $views/deutzia_pcc.$corner.spef
  read_sdc $views/deutzia_pcc.$mode.sdc

  report_parasitic_annotation
  report_checks -path_delay max -format full_clock_expanded -digits 3
  report_checks -path_delay min -format full_clock_expanded -digits 3
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]

  # The enable latches of the clock mux borrow up to zero slack, so the worst setup
  # slack of the other ends is given too.
  set other_setup ""
  foreach end [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end check_role] ne "latch setup"} {
      set other_setup [sta::time_sta_ui [$end slack]]
      break
    }
  }
  foreach slack [list $setup $other_setup $hold] {
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      puts "view timing: $mode $corner has no constrained path (setup $setup, without latches $other_setup, hold $hold)"
      exit 1
    }
  }
  puts [format "view timing: %-6s %-4s setup %.3f without latches %.3f hold %.3f" $mode $corner $setup $other_setup $hold]
  exit
}

# abstract and timing models in the router
read_lef $platform/lef/sg13g2_tech.lef
read_lef $views/deutzia_pcc.lef
set master [[ord::get_db] findMaster deutzia_pcc]
if {$master eq "NULL" || ![$master isBlock]} {
  puts "view abstract: no block deutzia_pcc in the LEF"
  exit 1
}
set lef_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$term getName] [string tolower [$term getIoType]]
  }
}
puts "view abstract: [$master getName], [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [dict size $lef_pins] signal pins"

set failed 0
foreach corner {slow typ fast} {
  read_liberty $views/deutzia_pcc.$corner.lib
  set cell [get_lib_cells -quiet deutzia_pcc_$corner/deutzia_pcc]
  if {$cell eq ""} {
    puts "view model $corner: no cell deutzia_pcc in library deutzia_pcc_$corner"
    set failed 1
    continue
  }
  set model_pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    dict set model_pins [get_name $pin] [get_property $pin direction]
  }
  set differences {}
  foreach name [lsort [concat [dict keys $lef_pins] [dict keys $model_pins]]] {
    if {![dict exists $model_pins $name]} {
      lappend differences "$name missing from the model"
    } elseif {![dict exists $lef_pins $name]} {
      lappend differences "$name missing from the LEF"
    } elseif {[dict get $model_pins $name] ne [dict get $lef_pins $name]} {
      lappend differences "$name [dict get $model_pins $name] in the model, [dict get $lef_pins $name] in the LEF"
    }
  }
  set differences [lsort -unique $differences]
  puts "view model $corner: [dict size $model_pins] pins, [llength $differences] differences from the LEF"
  if {[llength $differences]} {
    puts [join $differences \n]
    set failed 1
  }
}
exit $failed
