global block
set block [ord::get_db_block]

# a first placement, since the stage skips its own once every pin is placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density $::env(PLACE_DENSITY)
}

# capture flops to the macro pins, held for the main placement
source $::env(FLOW_DIR)/pin_edge_registers.tcl
detailed_placement
foreach inst $held {
  $inst setPlacementStatus FIRM
}

# spare cells, locked in their clusters before the stitch takes in their flip-flops
# The script shares its variables with its procs, so it runs at the top level.
uplevel #0 [list source $::env(FLOW_DIR)/spare_cells.tcl]

# clock source of a flop, through buffers, inverters and clock gates
# The tie cell that held a scan output low, and the buffers that synthesis put
# after it, are left driving a net that nothing reads once the port moves to its
# chain. They go, or the port's old net keeps a second driver under its name.
proc remove_dead_drivers { net } {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf_|tie)} $master]} {
      return
    }
    set input NULL
    if {[string match sg13g2_buf_* $master]} {
      set input [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc clock_source { iterm } {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|slgcp)_} $cell]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm [expr {$cell eq "sg13g2_slgcp_1" ? "CLK" : "A"}]] getNet]
  }
  return ""
}

# the one flop that a net feeds at D, if it feeds nothing else
proc only_follower { net } {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] != 1} {
    return ""
  }
  set sink [lindex $sinks 0]
  if {[[$sink getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[[$sink getInst] getMaster] getName]]} {
    return ""
  }
  return [$sink getInst]
}

# scan flops by clock tree
set domains {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
}
if {[dict size $domains] != 2} {
  error "scan: expected two clock trees, found [dict keys $domains]"
}
set ranked [lsort -integer -decreasing -index 1 [lmap {source flops} $domains { list $source [llength $flops] }]]
set core_flops [dict get $domains [lindex $ranked 0 0]]
set ahb_flops [dict get $domains [lindex $ranked 1 0]]
puts "scan: [llength $core_flops] flops on [lindex $ranked 0 0], [llength $ahb_flops] on [lindex $ranked 1 0]"

# Stages of a synchronizer, and any flop that only feeds the next flop's D, are kept
# together in chain order, so that no chain ends on a first stage and a first stage
# never feeds a third flop through the chain.
proc scan_units { flops } {
  set in_set {}
  foreach inst $flops {
    dict set in_set [$inst getName] 1
  }
  set next {}
  set has_previous {}
  foreach inst $flops {
    set output [$inst findITerm Q]
    set follower [only_follower [$output getNet]]
    if {$follower ne "" && $follower ne $inst && [dict exists $in_set [$follower getName]]} {
      dict set next [$inst getName] $follower
      dict set has_previous [$follower getName] 1
    }
  }
  set units {}
  foreach inst $flops {
    if {[dict exists $has_previous [$inst getName]]} {
      continue
    }
    set unit [list $inst]
    set current $inst
    while {[dict exists $next [$current getName]]} {
      set current [dict get $next [$current getName]]
      lappend unit $current
    }
    lappend units $unit
  }
  return $units
}

proc unit_location { unit } {
  set inst [lindex $unit end]
  lassign [$inst getLocation] x y
  list $x $y
}

# snake through rows of the given height, bottom to top
proc snake_order { units row_height } {
  set keyed {}
  foreach unit $units {
    lassign [unit_location $unit] x y
    set row [expr {$y / $row_height}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $unit]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc flop_count { units } {
  set count 0
  foreach unit $units {
    incr count [llength $unit]
  }
  return $count
}

# chains 0 to 6: core flops split into stripes of equal size from west to east
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {60 * $dbu}]
set core_units [lsort -integer -index 0 [lmap unit [scan_units $core_flops] { list [lindex [unit_location $unit] 0] $unit }]]
set core_units [lmap item $core_units { lindex $item 1 }]
set total [flop_count $core_units]
set chains {}
set stripe {}
set done 0
set chain_count 7
foreach unit $core_units {
  lappend stripe $unit
  incr done [llength $unit]
  if {$done >= ([llength $chains] + 1) * $total / $chain_count && [llength $chains] < $chain_count - 1} {
    lappend chains [snake_order $stripe $row_height]
    set stripe {}
  }
}
lappend chains [snake_order $stripe $row_height]

# chain 7: the ahb flops
lappend chains [snake_order [scan_units $ahb_flops] $row_height]

# stitch
proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "scan: could not create net $name"
  }
  return $net
}
set index 0
foreach chain $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach unit $chain {
    foreach inst $unit {
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [new_net "[$inst getName]_scan_q"]
      }
      set previous [$output getNet]
    }
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  remove_dead_drivers $old
  if {[llength [$previous getBTerms]] > 0} {
    error "scan: chain $index ends on a net that already drives a port"
  }
  $port connect $previous
  puts "scan: chain $index holds [flop_count $chain] flops"
  incr index
}
