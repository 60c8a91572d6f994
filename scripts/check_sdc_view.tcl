# tclsh scripts/check_sdc_view.tcl MODE.sdc ...
source [file join [file dirname [info script]] sdc_view.tcl]

set sdc_commands {current_design set_units create_clock create_generated_clock set_clock_uncertainty
  set_clock_latency set_clock_transition set_propagated_clock set_input_delay set_output_delay set_load
  set_driving_cell set_drive set_input_transition set_fanout_load set_port_fanout_number set_max_delay
  set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing set_case_analysis
  set_logic_zero set_logic_one set_logic_dc set_sense set_clock_sense set_data_check set_clock_gating_check
  set_timing_derate set_max_transition set_max_capacitance set_max_fanout set_min_pulse_width
  set_max_time_borrow set_operating_conditions set_wire_load_mode set_wire_load_model set_ideal_network
  set_ideal_latency set_ideal_transition group_path set_max_area set_resistance}
set failed 0

foreach file $argv {
  set problems {}
  set channel [open $file]
  set text [read $channel]
  close $channel
  set lines [split $text \n]
  if {[regexp -line {^.*(/opt/signoff|sdc\.tcl).*$} $text found]} {
    lappend problems "names a file of the sign-off tool: $found"
  }
  set exceptions 0
  if {[catch {sdc_view::commands $file} commands]} {
    lappend problems $commands
    set commands {}
  }
  foreach command $commands {
    lassign $command line text
    if {[catch {sdc_view::words $text} words]} {
      lappend problems "line $line: not plain SDC ($words)"
      continue
    }
    if {[lindex $words 0] ni $sdc_commands} {
      lappend problems "line $line: [lindex $words 0] is no SDC command"
      continue
    }
    if {![sdc_view::is_exception $words]} continue
    incr exceptions
    set above [string trim [lindex $lines [expr {$line - 2}]]]
    if {![regexp {^#\s*\S+\s+\S+} $above]} {
      lappend problems "line $line: [lindex $words 0] without a reason right above it"
    }
  }
  puts "sdc view [file tail $file]: [llength $commands] commands, $exceptions exceptions"
  if {[llength $problems]} {
    puts [join $problems \n]
    puts "sdc view [file tail $file]: FAIL, [llength $problems] problems"
    set failed 1
  }
}
if {$failed || ![llength $argv]} {
  exit 1
}
puts "sdc view: pass"
