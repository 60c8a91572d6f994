# Functional ECO on the routed release database
# The steps come from the logic patch (scripts/eco_patch.py): new registers, the
# gates of the changed cones and the endpoints that they feed. Every start cell
# stays where it is. New cells are legalized around them, new flip-flops are scan
# flip-flops put into the nearest chain, and only the touched nets are routed again.
set results $::env(RESULTS)
set eco_results $::env(ECO_RESULTS)
set eco_report $::env(ECO_REPORT)
set max_fanout 8
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set_thread_count $::env(NUM_CORES)
file mkdir $eco_results $eco_report

# libraries and constraints of the flow
define_corners slow typ fast
foreach corner {slow typ fast} cells {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} macros {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
    read_liberty -corner $corner $srams/${macro}_$macros.lib
  }
}
read_db $results/5_route.odb
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/flow.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/global_route.tcl
source $::env(PROJECT_ROOT)/tools/parasitics.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set start_count [llength [$block getInsts]]

# fill is taken out and put back where no new cell lands, under its own name
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]]} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# bookkeeping
set new_insts {}
set new_nets {}
set added_loads {}
set lost_loads {}
set touched {}
set removed_cells {}
proc touch { net } {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc db_name { name } {
  string map {[ \\[ ] \\]} $name
}

proc load_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_buffer { inst } {
  regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]
}

# a net and the nets that buffers repeat it on, nearest the source first
proc repeated_nets { net } {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && ![string match clock* [$inst getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend found $output
        }
      }
    }
  }
  return $found
}

# a load on a signal, on the nearest copy that has room under the fanout limit
proc connect_load { iterm net } {
  set candidates [repeated_nets $net]
  if {[llength [$net getBTerms]] > 0 && [llength $candidates] > 1} {
    set candidates [lrange $candidates 1 end]
  }
  foreach candidate $candidates {
    if {[load_count $candidate] < $::max_fanout} {
      $iterm connect $candidate
      lappend ::added_loads $candidate
      touch $candidate
      return
    }
  }

  # no copy has room: a new buffer takes one old load and the new one
  set full [lindex $candidates 0]
  set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] "eco_fanout_[llength $::new_insts]"]
  lappend ::new_insts $buffer
  set output [odb::dbNet_create $::block "eco_fanout_net_[llength $::new_insts]"]
  lappend ::new_nets $output
  foreach old [$full getITerms] {
    if {[$old isInputSignal]} {
      $old disconnect
      $old connect $output
      break
    }
  }
  [$buffer findITerm A] connect $full
  [$buffer findITerm X] connect $output
  $iterm connect $output
  touch $full
}

# references of the plan
set plan_nets {}
proc plan_net { name } {
  if {![dict exists $::plan_nets $name]} {
    set net [odb::dbNet_create $::block "eco_net_[dict size $::plan_nets]"]
    lappend ::new_nets $net
    dict set ::plan_nets $name $net
  }
  dict get $::plan_nets $name
}

proc resolve { reference } {
  lassign $reference kind name pin
  switch $kind {
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} { error "eco: no port $name" }
      return [$bterm getNet]
    }
    pin {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} { error "eco: no instance $name" }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} { error "eco: $name/$pin is not connected" }
      return $net
    }
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} { error "eco: no net $name" }
      return $net
    }
    new {
      return [plan_net $name]
    }
  }
  error "eco: unknown reference $reference"
}

proc connect_input { iterm reference } {
  if {[lindex $reference 0] eq "tie"} {
    set tie [odb::dbInst_create $::block [$::db findMaster [lindex $reference 1]] "eco_tie_[llength $::new_insts]"]
    lappend ::new_insts $tie
    set net [odb::dbNet_create $::block "eco_tie_net_[llength $::new_insts]"]
    lappend ::new_nets $net
    [$tie findITerm [expr {[string match *hi [lindex $reference 1]] ? "L_HI" : "L_LO"}]] connect $net
    $iterm connect $net
    return
  }
  set net [resolve $reference]
  if {[lindex $reference 0] eq "new"} {
    $iterm connect $net
  } else {
    connect_load $iterm $net
  }
}

# plan steps
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set new_registers {}
proc eco_register { name cell pins clock_peers reset_peers } {
  set inst [odb::dbInst_create $::block [$::db findMaster [dict get $::scan_twin $cell]] [db_name $name]]
  if {$inst eq "NULL"} { error "eco: could not create $name" }
  lappend ::new_insts $inst
  connect_input [$inst findITerm D] [dict get $pins D]
  [$inst findITerm Q] connect [resolve [dict get $pins Q]]
  lappend ::new_registers [list $inst $clock_peers $reset_peers]
}

proc eco_gate { name cell pins } {
  set inst [odb::dbInst_create $::block [$::db findMaster $cell] "eco[db_name $name]"]
  if {$inst eq "NULL"} { error "eco: could not create gate $name" }
  lappend ::new_insts $inst
  dict for {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} {
      $iterm connect [resolve $reference]
    } else {
      connect_input $iterm $reference
    }
  }
}

# An endpoint keeps the buffers that repair put in front of it: the new signal
# enters at the first of them.
proc eco_feed { target reference } {
  lassign $target kind name pin
  if {$kind eq "pin"} {
    set head [[$::block findInst $name] findITerm $pin]
    set net [$head getNet]
  } else {
    set head [$::block findBTerm $name]
    set net [$head getNet]
  }
  while {[load_count $net] == 1 && [$net getFirstOutput] ne "NULL" && [is_buffer [[$net getFirstOutput] getInst]]} {
    set head [[[$net getFirstOutput] getInst] findITerm A]
    set net [$head getNet]
  }
  $head disconnect
  lappend ::lost_loads [$net getName]
  touch $net
  set source [resolve $reference]
  if {[lindex $reference 0] eq "new"} {
    $head connect $source
  } elseif {$kind eq "port" && $head eq [$::block findBTerm $name]} {
    error "eco: port $name would be fed from an old net"
  } else {
    connect_load $head $source
  }
}

source $::env(ECO_PLAN)
puts "eco: [llength $new_insts] cells created from the plan"

# gates that feed nothing now
proc deletable { inst } {
  set master [[$inst getMaster] getName]
  expr {[regexp {^sg13g2_} $master] && ![regexp {^sg13g2_(s?df|dl|slgcp|lgcp|fill|decap|antenna|tap)} $master]
        && ![string match clock* [$inst getName]] && ![string match u_clock_mux* [$inst getName]]}
}
set queue $lost_loads
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [load_count $net] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![deletable [$driver getInst]]} {
    continue
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend queue [$input getName]
      touch $input
    }
  }
  lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
  dict unset touched [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed_cells] cells removed"

# new nets over the fanout limit get buffers, as synthesis gave them
proc split_fanout { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  while {[llength $loads] + [llength [$net getBTerms]] > $::max_fanout} {
    set group [lrange $loads 0 [expr {$::max_fanout - 1}]]
    set loads [lrange $loads $::max_fanout end]
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] "eco_fanout_[llength $::new_insts]"]
    lappend ::new_insts $buffer
    set output [odb::dbNet_create $::block "eco_fanout_net_[llength $::new_insts]"]
    lappend ::new_nets $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm X] connect $output
    [$buffer findITerm A] connect $net
    lappend loads [$buffer findITerm A]
  }
}
foreach net $new_nets {
  split_fanout $net
}

# first places: each new cell at the mean of what it connects to
proc pin_location { iterm } {
  set inst [$iterm getInst]
  if {![$inst isPlaced]} {
    return ""
  }
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed_new {}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && ([[$other getInst] isPlaced] || [dict exists $placed_new [[$other getInst] getName]])} {
          set location [pin_location $other]
          if {$location eq "" && [dict exists $placed_new [[$other getInst] getName]]} {
            set location [dict get $placed_new [[$other getInst] getName]]
          }
          if {$location ne ""} {
            lappend xs [lindex $location 0]
            lappend ys [lindex $location 1]
          }
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set placed_new [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed_new [$inst getName]]} {
    error "eco: no place found for [$inst getName]"
  }
  lassign [dict get $placed_new [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# legal places for the given cells alone, every other cell locked
proc legalize { movable } {
  set free {}
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  set held {}
  foreach inst [$::block getInsts] {
    if {![dict exists $free [$inst getName]]} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

# The logic goes to its places first, so that each new flip-flop takes the clock,
# reset and scan enable leaves nearest to where it stays.
legalize $new_insts
set first_cells [llength $new_insts]

# nearest net of a set, with room under the fanout limit and within reach
set leaf_reach [expr {120 * $dbu}]
proc nearest_net { nets inst } {
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set name [[lindex $nets $index] getName]
    if {[dict exists $::leaf_twins $name]} {
      lappend nets {*}[dict get $::leaf_twins $name]
    }
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach net $nets {
    if {[load_count $net] >= $::max_fanout} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $::leaf_reach} {
    return [new_leaf $nets $inst]
  }
  return $best
}

# Where every leaf in reach is full, the nearest leaf buffer whose parent has room
# gets a twin beside the new sink, on the same parent.
set new_leaves {}
set leaf_twins {}
proc new_leaf { nets inst } {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {[load_count $parent] >= $::max_fanout} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no leaf or parent with room for [$inst getName]"
  }
  set index [llength $::new_leaves]
  set buffer [odb::dbInst_create $::block [$best getMaster] "eco_leaf_$index"]
  set net [odb::dbNet_create $::block "eco_leaf_net_$index"]
  $net setSigType [[[$best findITerm X] getNet] getSigType]
  lappend ::new_insts $buffer
  lappend ::new_nets $net
  lappend ::new_leaves $buffer
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  attach [$buffer findITerm A] [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $net
  dict lappend ::leaf_twins [[[$best findITerm X] getNet] getName] $net
  puts "eco: new leaf [$buffer getName] beside [$best getName] for [$inst getName]"
  return $net
}

# The reset and scan enable trees are held against repair. A new sink joins such a
# net with the hold lifted for the connection alone.
proc attach { iterm net } {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
}

# the leaves of the buffer trees that the given nets hang on, which reach the given pin
proc tree_leaves { nets pin } {
  set roots {}
  foreach net $nets {
    while {[$net getFirstOutput] ne "NULL" && [is_buffer [[$net getFirstOutput] getInst]]} {
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    dict set roots [$net getName] $net
  }
  set found {}
  foreach root [dict values $roots] {
    set queue [list $root]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set leaf 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          lappend queue [[$inst findITerm X] getNet]
        } elseif {[[$iterm getMTerm] getName] eq $pin} {
          set leaf 1
        }
      }
      if {$leaf} {
        dict set found [$net getName] $net
      }
    }
  }
  dict values $found
}

# clock, reset and scan enable from nearby leaves
set scan_enable_nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [lsearch -exact $new_insts $inst] < 0} {
    set net [[$inst findITerm SCE] getNet]
    dict set scan_enable_nets [$net getName] $net
  }
}
set scan_enable_nets [dict values $scan_enable_nets]
foreach entry $new_registers {
  lassign $entry inst clock_peers reset_peers
  foreach {pin peers} [list CLK $clock_peers RESET_B $reset_peers] {
    set nets {}
    foreach peer $peers {
      set net [[[$block findInst $peer] findITerm $pin] getNet]
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
    set net [nearest_net [tree_leaves $nets $pin] $inst]
    attach [$inst findITerm $pin] $net
    puts "eco: [$inst getName] $pin on [$net getName]"
  }
  attach [$inst findITerm SCE] [nearest_net $scan_enable_nets $inst]
}

# scan chains as stitched, through the buffers and inverter pairs that repair put on them
proc next_in_chain { net } {
  set nets [list [list $net 0]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] current inverted
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
        return $iterm
      }
      if {[is_buffer $inst]} {
        lappend nets [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return ""
}
proc trace_chains {} {
  set chains {}
  for {set index 0} {[$::block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set chain {}
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    while {[set scan_input [next_in_chain $net]] ne ""} {
      set flop [$scan_input getInst]
      lappend chain $flop
      set net [[$flop findITerm Q] getNet]
      if {[llength $chain] > 20000} {
        error "eco: chain $index does not end"
      }
    }
    lappend chains $chain
  }
  return $chains
}

# the source of a flop's D, through buffers
proc data_source { flop } {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [is_buffer [[$net getFirstOutput] getInst]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return ""
  }
  [$net getFirstOutput] getInst
}

# Each new flop goes in after the nearest flop of a chain of its clock tree. It
# never goes between the stages of a synchronizer.
set chains [trace_chains]
set before_lengths [lmap chain $chains { llength $chain }]
foreach entry $new_registers {
  lassign $entry inst clock_peers
  set clock_net [[$inst findITerm CLK] getNet]
  set peer_names {}
  foreach peer $clock_peers {
    dict set peer_names [db_name $peer] 1
    dict set peer_names $peer 1
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  set chain_index 0
  foreach chain $chains {
    set own 0
    foreach flop $chain {
      if {[dict exists $peer_names [$flop getName]]} {
        set own 1
        break
      }
    }
    if {$own} {
      for {set position 0} {$position < [llength $chain] - 1} {incr position} {
        set flop [lindex $chain $position]
        set follower [lindex $chain [expr {$position + 1}]]
        if {[data_source $follower] eq $flop} {
          continue
        }
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $chain_index $position]
          set best_distance $distance
        }
      }
    }
    incr chain_index
  }
  if {$best eq ""} {
    error "eco: no chain for [$inst getName]"
  }
  lassign $best chain_index position
  set chain [lindex $chains $chain_index]
  set follower [lindex $chain [expr {$position + 1}]]
  set scan_input [$follower findITerm SCD]
  set net [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SCD] connect $net
  connect_load $scan_input [[$inst findITerm Q] getNet]
  touch $net
  lset chains $chain_index [linsert $chain [expr {$position + 1}] $inst]
  puts "eco: [$inst getName] goes into chain $chain_index after [[lindex $chain $position] getName]"
}
set chains [trace_chains]
set lengths [lmap chain $chains { llength $chain }]
set chain_index 0
foreach length $lengths before $before_lengths {
  puts "scan: chain $chain_index holds $length flops, $before before the change"
  incr chain_index
}

# the leaf and fanout buffers added for the new sinks
legalize [lrange $new_insts $first_cells end]

# fill back where no new cell stands, then in the gaps around them
set occupied {}
foreach inst $new_insts {
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set kept 0
set dropped {}
foreach filler $fillers {
  lassign $filler name master x y orient
  set width [[$db findMaster $master] getWidth]
  set clear 1
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
puts "eco: [llength $dropped] fill cells under new cells removed, $kept kept"

# route the touched nets again
foreach net [concat [lmap name [dict keys $touched] { $block findNet $name }] $new_nets] {
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 0
global_connect

# records of the change
set report [open $eco_report/eco_cells.txt w]
foreach inst $new_insts {
  puts $report "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach entry $removed_cells {
  puts $report "removed [join $entry]"
}
foreach name $dropped {
  puts $report "fill_removed $name"
}
close $report
set routed {}
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    dict set routed $name 1
  }
}
foreach net $new_nets {
  dict set routed [$net getName] 1
}
set report [open $eco_report/eco_nets.txt w]
puts $report [join [lsort [dict keys $routed]] \n]
close $report
puts "eco: [llength $new_insts] cells added, [llength $removed_cells] removed, [llength $dropped] fill cells removed, [dict size $routed] nets routed again"
write_db $eco_results/5_route.odb
