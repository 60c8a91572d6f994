# Tap balance
# The tree builder balances the tree below each tap by itself, so the taps whose
# trees are quicker get buffers right behind them until the middles of all the
# trees' arrival ranges meet.
set delay_cell sg13g2_buf_8
set tolerance 0.04
set most_delays 16

# register and macro clock pins behind a net, through buffers and clock gates
proc clock_sinks { net } {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^sg13g2_(buf|inv|slgcp)_} [get_property $cell ref_name]]} {
        lappend ::clock_cells $cell
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc arrival_middle { sinks } {
  set arrivals [lmap pin $sinks { get_property $pin arrival_max_rise }]
  expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}
}

# Branches: the taps of the core tree and the root of the AHB tree. The AHB tree is
# brought to the core tree's insertion as well, because scan_clk drives both trees in
# shift and the paths between them keep their hold checks there. Arrivals count from
# each tree's root pin, since the functional clocks reach the two roots through
# different gates while scan_clk reaches them through one cell each.
set ::clock_cells {}
set branches {}
foreach cell [concat [get_cells clock_tap_*] [get_cells u_clock_mux.u_ahb_select.u_cell]] {
  set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set sinks [clock_sinks $output]
  set root [expr {[string match clock_tap_* [get_full_name $cell]] ? "u_clock_mux.u_core_select.u_cell/Y" : "u_clock_mux.u_ahb_select.u_cell/X"}]
  set offset [get_property [get_pins $root] arrival_max_rise]
  dict set branches [get_full_name $cell] [list $cell $output $sinks $offset [expr {[arrival_middle $sinks] - $offset}]]
}
set delay_buffers {}
set target [tcl::mathfunc::max {*}[lmap {name branch} $branches { lindex $branch 4 }]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
dict for {name branch} $branches {
  lassign $branch cell net sinks offset middle
  set location [lmap value [[$block findInst $name] getLocation] { expr {double($value) / $dbu} }]
  regsub -all {^u_clock_mux\.u_|\.u_cell$} $name {} label
  set added 0
  set step 0.1
  while {$target - $middle > $step / 2 + $tolerance && $added < $most_delays} {
    set buffer [insert_buffer -buffer_cell $delay_cell -net $net -location $location \
      -buffer_name ${label}_delay -net_name ${label}_delay_net]
    lappend delay_buffers $buffer
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    estimate_parasitics -placement
    set previous $middle
    set middle [expr {[arrival_middle $sinks] - $offset}]
    set step [expr {max($middle - $previous, 0.02)}]
    incr added
  }
  puts [format "clock balance: %s, %d delay buffers, middle %.3f ns behind the root against %.3f" \
    $name $added $middle $target]
}

# fanout limit
# A tap or a delay buffer can be left driving more than the library's eight loads
# by the tree builder's top level. Its loads are split into groups of eight behind
# one more buffer each, which delays the whole branch alike.
foreach driver [concat [get_cells clock_tap_*] $delay_buffers] {
  set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] <= 8} {
    continue
  }
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set location [lmap value [[$block findInst [get_full_name $driver]] getLocation] { expr {double($value) / $dbu} }]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    lappend delay_buffers [insert_buffer -buffer_cell $delay_cell -load_pins $group -location $location \
      -buffer_name [get_full_name $driver]_split -net_name [get_full_name $driver]_split_net]
  }
  puts "clock balance: [get_full_name $driver] drove [llength $loads] loads, now $groups groups"
}
estimate_parasitics -placement

# The trees stay as built and balanced: the timing repair that follows sizes every
# cell it may, and sizing clock buffers down undid the balance.
set_dont_touch [concat $delay_buffers $::clock_cells [get_cells clock_tap_*]]
