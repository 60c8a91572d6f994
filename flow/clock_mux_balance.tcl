# Clock mux balance
# Each edge of clk_a or clk_b passes the four nand2 stages of the mux alternately
# rising and falling, so a 5.882 ns phase survives only while their rise and fall
# delays cancel. With the tree built and every stage load placed, each choice of
# stage size and input pin order is timed at every corner, and the choice with the
# smallest difference of falling and rising delay is kept.
global buffers clock_inputs a_path b_path options mux_stages
set mux_stages {gate_a gate_b join core_function core_select}
set mux_sizes {sg13g2_nand2_1 sg13g2_nand2_2}
set mux_tolerance 1e-12

proc mux_inst { stage } {
  [ord::get_db_block] findInst u_clock_mux.u_$stage.u_cell
}

proc mux_set_size { stage master } {
  set inst [mux_inst $stage]
  if {[[$inst getMaster] getName] ne $master} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch 1
  }
}

# the named net enters pin B when flip is 0 and pin A when flip is 1
proc mux_set_order { stage net_name flip } {
  set inst [mux_inst $stage]
  set pin_a [$inst findITerm A]
  set pin_b [$inst findITerm B]
  set on_b [expr {[[$pin_b getNet] getName] eq $net_name}]
  if {$on_b == !$flip} {
    return
  }
  set net_a [$pin_a getNet]
  set net_b [$pin_b getNet]
  $inst setDoNotTouch 0
  foreach net [list $net_a $net_b] {
    set held($net) [$net isDoNotTouch]
    $net setDoNotTouch 0
  }
  $pin_a disconnect
  $pin_b disconnect
  $pin_a connect $net_b
  $pin_b connect $net_a
  foreach net [list $net_a $net_b] {
    $net setDoNotTouch $held($net)
  }
  $inst setDoNotTouch 1
}

# late delay of a timing edge for one transition, at each corner
proc mux_edge_delay { from to transition } {
  foreach edge [get_timing_edges -from $from -to $to] {
    foreach arc [$edge timing_arcs] {
      if {[$arc to_edge_name] eq $transition} {
        set late {}
        foreach {early delay} [$edge arc_delays $arc] {
          lappend late $delay
        }
        return $late
      }
    }
  }
  error "clock mux balance: no timing edge from [get_full_name $from] to [get_full_name $to]"
}

# falling minus rising delay from a clock port to the mux output, at each corner
proc mux_difference { port stages } {
  set totals {}
  foreach start {rise fall} {
    set transition $start
    set driver [get_ports $port]
    set net_name $port
    set sum {}
    foreach stage $stages {
      set inst [mux_inst $stage]
      set input ""
      foreach pin {A B} {
        if {[[[$inst findITerm $pin] getNet] getName] eq $net_name} {
          set input [get_pins u_clock_mux.u_$stage.u_cell/$pin]
        }
      }
      set output [get_pins u_clock_mux.u_$stage.u_cell/Y]
      set wire [mux_edge_delay $driver $input $transition]
      set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
      set cell [mux_edge_delay $input $output $transition]
      if {$sum eq ""} {
        set sum [lrepeat [llength $wire] 0.0]
      }
      set sum [lmap total $sum w $wire c $cell { expr {$total + $w + $c} }]
      set driver $output
      set net_name [[[$inst findITerm Y] getNet] getName]
    }
    lappend totals $sum
  }
  lassign $totals rising falling
  lmap r $rising f $falling { expr {$f - $r} }
}

proc mux_score { differences } {
  tcl::mathfunc::max {*}[lmap value $differences { expr {abs($value)} }]
}

# the net that carries the clock into each stage
set block [ord::get_db_block]
set clock_inputs [dict create \
  gate_a clk_a \
  gate_b clk_b \
  join [[[[mux_inst gate_a] findITerm Y] getNet] getName] \
  core_function [[[[mux_inst join] findITerm Y] getNet] getName] \
  core_select [[[[mux_inst core_function] findITerm Y] getNet] getName]]
set a_path {gate_a join core_function core_select}
set b_path {gate_b join core_function core_select}
# The lead buffer sets the last stage's load, and each side buffer the load on its
# clock pin and so the edge that reaches the first stage.
set buffers [dict create \
  lead [$block findInst clock_trunk_lead] \
  clk_a_side [$block findInst clk_a_side] \
  clk_b_side [$block findInst clk_b_side]]
set buffer_sizes [dict create \
  lead {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} \
  clk_a_side {sg13g2_buf_1 sg13g2_buf_2} \
  clk_b_side {sg13g2_buf_1 sg13g2_buf_2}]

# A blockage holds the rest of the lead buffer's slot, up to the core_clk_out buffer.
proc mux_lead_room {} {
  set block [ord::get_db_block]
  set lead_box [[$block findInst clock_trunk_lead] getBBox]
  set slot_end [[[$block findInst u_clock_out.u_cell] getBBox] xMin]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == [$lead_box yMin] && [$box xMin] >= [$lead_box xMin] && [$box xMax] <= $slot_end} {
      odb::dbBlockage_destroy $blockage
    }
  }
  if {$slot_end > [$lead_box xMax]} {
    odb::dbBlockage_create $block [$lead_box xMax] [$lead_box yMin] $slot_end [$lead_box yMax]
  }
}

proc mux_apply { stage choice } {
  if {[dict exists $::buffers $stage]} {
    set inst [dict get $::buffers $stage]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $choice]
    $inst setDoNotTouch 1
    if {$stage eq "lead"} {
      mux_lead_room
    }
    return
  }
  lassign $choice master flip
  mux_set_size $stage $master
  mux_set_order $stage [dict get $::clock_inputs $stage] $flip
}

proc mux_measure {} {
  sta::find_delays
  concat [mux_difference clk_a $::a_path] [mux_difference clk_b $::b_path]
}

# timing as the switch test sees it
# The enables are left free while the stages are timed, so that the slews at the join
# are the larger of both sides, as in the annotated delays.
set enable_a [get_pins -of_objects [get_nets -of_objects [get_pins u_clock_mux.u_hold_a.u_cell/Q]] -filter "direction == input"]
set enable_b [get_pins -of_objects [get_nets -of_objects [get_pins u_clock_mux.u_hold_b.u_cell/Q]] -filter "direction == input"]
unset_case_analysis $enable_a
unset_case_analysis $enable_b

# The scan inputs of the last two stages are held in functional mode, so that the
# placed drivers of scan_mode and scan_clk add no slew to the mux.
set_case_analysis 0 [get_ports scan_mode]

# choices of each stage
set options [dict create]
foreach stage $mux_stages {
  set stage_options {}
  foreach master $mux_sizes {
    foreach flip {0 1} {
      lappend stage_options [list $master $flip]
    }
  }
  dict set options $stage $stage_options
}
dict for {name sizes} $buffer_sizes {
  dict set options $name $sizes
}

# one stage at a time, until no change helps
# The search starts from the stock choice and from a few fixed others, since a single
# descent can stop at a local best.
proc mux_descend { start } {
  set current $start
  dict for {stage choice} $current {
    mux_apply $stage $choice
  }
  set differences [mux_measure]
  set score [mux_score $differences]
  for {set pass 0} {$pass < 4} {incr pass} {
    set improved 0
    dict for {stage stage_options} $::options {
      set kept [dict get $current $stage]
      foreach choice $stage_options {
        if {$choice eq $kept} {
          continue
        }
        mux_apply $stage $choice
        set trial [mux_measure]
        if {[mux_score $trial] < $score - 1e-14} {
          set score [mux_score $trial]
          set differences $trial
          set kept $choice
          set improved 1
        }
      }
      dict set current $stage $kept
      mux_apply $stage $kept
    }
    if {!$improved} {
      break
    }
  }
  list $score $current $differences
}

# the choice in place, as a start
proc mux_current {} {
  set current [dict create]
  foreach stage $::mux_stages {
    set inst [mux_inst $stage]
    set flip [expr {[[[$inst findITerm A] getNet] getName] eq [dict get $::clock_inputs $stage]}]
    dict set current $stage [list [[$inst getMaster] getName] $flip]
  }
  dict for {name inst} $::buffers {
    dict set current $name [[$inst getMaster] getName]
  }
  return $current
}

set extracted [expr {[info exists ::mux_wires] && $::mux_wires eq "extracted"}]
set in_place [mux_current]

# a measurement alone, of the choice in place
if {[info exists ::mux_measure_only] && $::mux_measure_only} {
  set ::mux_measured [mux_measure]
  set_case_analysis 1 $enable_a
  set_case_analysis 0 $enable_b
  unset_case_analysis [get_ports scan_mode]
  return
}
set stock [dict create]
foreach stage $mux_stages {
  dict set stock $stage [list sg13g2_nand2_2 0]
}
dict for {name sizes} $buffer_sizes {
  dict set stock $name sg13g2_buf_2
}

# On extracted wires the search starts only from the choice made after the tree,
# unless that found nothing within the bound.
if {$extracted && !([info exists ::mux_search_wide] && $::mux_search_wide)} {
  set starts [list $in_place]
} else {
  set starts [list $stock]
  if {$extracted} {
    lappend starts $in_place
  }
  expr {srand(1)}
  for {set start 0} {$start < 7} {incr start} {
    set random [dict create]
    dict for {stage stage_options} $options {
      dict set random $stage [lindex $stage_options [expr {int(rand() * [llength $stage_options])}]]
    }
    lappend starts $random
  }
}
dict for {stage choice} $stock {
  mux_apply $stage $choice
}
puts [format "clock mux balance: stock choice, fall - rise %s ps" [lmap value [mux_measure] { format %.2f [expr {$value * 1e12}] }]]
if {$extracted} {
  dict for {stage choice} $in_place {
    mux_apply $stage $choice
  }
  puts [format "clock mux balance: choice in place, fall - rise %s ps" [lmap value [mux_measure] { format %.2f [expr {$value * 1e12}] }]]
}
set best ""
foreach start $starts {
  set result [mux_descend $start]
  if {$best eq "" || [lindex $result 0] < [lindex $best 0] - 1e-14} {
    set best $result
  }
}
set current [lindex $best 1]
dict for {stage choice} $current {
  mux_apply $stage $choice
}

# the chosen stages, timed again on fresh wire estimates where the wires are estimated
if {![info exists ::mux_wires] || $::mux_wires eq "estimated"} {
  estimate_parasitics -placement
}
set differences [mux_measure]
dict for {stage choice} $current {
  puts "clock mux balance: $stage $choice"
}
puts [format "clock mux balance: after, fall - rise %s ps (clk_a, then clk_b, at each corner)" \
  [lmap value $differences { format %.2f [expr {$value * 1e12}] }]]
if {[mux_score $differences] > $mux_tolerance} {
  puts "clock mux balance: warning, no choice keeps the difference under [expr {$mux_tolerance * 1e12}] ps"
}
set_case_analysis 1 $enable_a
set_case_analysis 0 $enable_b
unset_case_analysis [get_ports scan_mode]
