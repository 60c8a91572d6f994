# run by the timer of the layout flow with -exit, with NETLIST, SPEF, CORNER (slow, typ
# or fast) and REPORT in the environment
foreach name {NETLIST SPEF CORNER REPORT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "clock_mux_duty: $name is not set"
    exit 1
  }
}
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $::env(CORNER)]} {
  puts stderr "clock_mux_duty: unknown corner $::env(CORNER)"
  exit 1
}

# design at one corner, with the libraries that sign-off reads
set platform_libraries $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit_libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform_libraries/sg13g2_stdcell_[dict get $cell_corners $::env(CORNER)].lib
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  set libraries [expr {[string match *_1P_* $macro] ? $platform_libraries : $kit_libraries}]
  read_liberty $libraries/${macro}_[dict get $macro_corners $::env(CORNER)].lib
}
read_verilog $::env(NETLIST)
link_design deutzia_pcc
read_sdc [file dirname [info script]]/../tests/clock_switch/ports.sdc
read_spef $::env(SPEF)

# late delay of one transition through a timing edge
proc edge_delay { from to transition } {
  foreach edge [get_timing_edges -from $from -to $to] {
    foreach arc [$edge timing_arcs] {
      if {[$arc to_edge_name] eq $transition} {
        return [lindex [$edge arc_delays $arc] 1]
      }
    }
  }
  error "clock_mux_duty: no timing edge from [get_full_name $from] to [get_full_name $to]"
}

# rising and falling delay from a clock port through the mux stages to the mux output
proc stage_delays { port stages } {
  set result {}
  foreach start {rise fall} {
    set transition $start
    set driver [get_ports $port]
    set net [get_nets $port]
    set total 0.0
    foreach stage $stages {
      set input ""
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_full_name [get_cells -of_objects $pin]] eq "u_clock_mux.u_$stage.u_cell"} {
          set input $pin
        }
      }
      if {$input eq ""} {
        error "clock_mux_duty: $port does not reach u_clock_mux.u_$stage.u_cell"
      }
      set output [get_pins u_clock_mux.u_$stage.u_cell/Y]
      set total [expr {$total + [edge_delay $driver $input $transition]}]
      set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
      set total [expr {$total + [edge_delay $input $output $transition]}]
      set driver $output
      set net [get_nets -of_objects $output]
    }
    lappend result $total
  }
  return $result
}

set half_periods {clk_a 5.882 clk_b 13.0205}
set report [open $::env(REPORT) w]
puts $report "clock corner rise_ns fall_ns fall_minus_rise_ps shortest_phase_ns cells"
foreach port {clk_a clk_b} gate {gate_a gate_b} {
  lassign [stage_delays $port [list $gate join core_function core_select]] rising falling
  set difference [expr {($falling - $rising) * 1e9}]
  set cells [lmap stage [list $gate join core_function core_select] {
    get_property [get_cells u_clock_mux.u_$stage.u_cell] ref_name
  }]
  puts $report [format "%s %s %.4f %.4f %.2f %.4f %s" $port $::env(CORNER) [expr {$rising * 1e9}] \
    [expr {$falling * 1e9}] [expr {$difference * 1e3}] [expr {[dict get $half_periods $port] - abs($difference)}] [join $cells ,]]
}
close $report
