global block dbu db fanout max_span level_cells tree_index tree_cells tree_nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Buffer trees for the resets and the scan enable
# Each reset reaches thousands of pins, and a stock repair strings long chains of
# buffers on it. The buffers that synthesis left on these nets are taken out, and
# a tree is built in their place from the placed loads: groups of at most eight
# pins, split by location, then groups of those buffers, up to the driver.
set fanout 8
# Below the top level a group spans at most 400 um, so that no tree net crosses the
# channel. One buf_8 net from the north to the south half of the channel ran beside
# other wires for over a millimetre, and a buf_4 net to one far flip-flop beside two
# others for 400 um, and both drew crosstalk warnings from the router.
set max_span [expr {400 * $dbu}]
set level_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set control_pins {RESET_B SCE}

proc is_repeater { inst } {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc is_inverter { inst } {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# root net of a pin, through buffers and inverters, but never past the buffer of an input port
proc root_net { net } {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return $net
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]] > 0} {
      return $net
    }
    set net $input
  }
}

# loads of a root net behind its buffers and inverters, with their polarity, and the cells passed
proc net_loads { root } {
  set loads {}
  set inverted_loads {}
  set buffers {}
  set pending [list $root 0]
  while {[llength $pending]} {
    set pending [lassign $pending net parity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend buffers $inst
        lappend pending [output_net $inst] [expr {$parity ^ [is_inverter $inst]}]
      } elseif {$parity} {
        lappend inverted_loads $iterm
      } else {
        lappend loads $iterm
      }
    }
  }
  list $loads $inverted_loads $buffers
}

# split points into groups of at most size and span, halving along the longer side
proc split_groups { points size span } {
  set count [llength $points]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $size && max($width, $height) <= $span)} {
    return [list $points]
  }
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set cut [expr {round(double($count) * ($groups / 2) / $groups)}]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [split_groups [lrange $sorted $cut end] $size $span]
}

proc point_of { iterm } {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

# a tree of buffers from a driven net to its loads, each buffer at the load nearest
# its group's centre and the top one beside the driver
proc build_tree { root loads } {
  global block db fanout max_span level_cells tree_index tree_cells tree_nets
  set points [lmap iterm $loads { point_of $iterm }]
  set level 0
  set created 0
  while {[llength $points] > 1} {
    set groups [split_groups $points $fanout $max_span]
    set top [expr {[llength $groups] == 1 || [llength $groups] == [llength $points]}]
    if {$top} {
      set groups [split_groups $points $fanout 1e18]
    }
    set cell [lindex $level_cells [expr {$top ? "end" : min($level, [llength $level_cells] - 1)}]]
    set next_points {}
    foreach group $groups {
      if {$top} {
        set place [point_of [$root getFirstOutput]]
      } else {
        set centre_x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group]}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
        set place [lindex [lsort -integer -index 0 [lmap point $group {
          list [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}] $point
        }]] 0 1]
      }
      set buffer [odb::dbInst_create $block [$db findMaster $cell] "control_tree_buffer_$tree_index"]
      set net [odb::dbNet_create $block "control_tree_net_$tree_index"]
      lappend tree_cells $buffer
      lappend tree_nets $net
      incr tree_index
      incr created
      $buffer setLocation [lindex $place 0] [lindex $place 1]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $root
      lappend next_points [list [lindex $place 0] [lindex $place 1] [$buffer findITerm A]]
    }
    set points $next_points
    incr level
    if {$top} {
      break
    }
  }
  list $created $level
}

# repeaters on long tree nets
# A load farther than the span from its driver gets a chain of repeaters, one for
# each span of the way, led up or down first and then across, since the drivers sit
# in the gaps between the queue strips and the channel is free of macros.
proc add_repeaters { net } {
  global block db max_span level_cells tree_index tree_cells tree_nets
  lassign [point_of [$net getFirstOutput]] driver_x driver_y
  set added 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [point_of $iterm] load_x load_y
    set rise [expr {abs($load_y - $driver_y)}]
    set distance [expr {$rise + abs($load_x - $driver_x)}]
    set count [expr {int($distance / $max_span)}]
    set input $net
    for {set step 1} {$step <= $count} {incr step} {
      set along [expr {$distance * $step / ($count + 1)}]
      if {$along <= $rise} {
        set x $driver_x
        set y [expr {$driver_y + ($load_y > $driver_y ? 1 : -1) * $along}]
      } else {
        set x [expr {$driver_x + ($load_x > $driver_x ? 1 : -1) * ($along - $rise)}]
        set y $load_y
      }
      set repeater [odb::dbInst_create $block [$db findMaster [lindex $level_cells end]] "control_tree_repeater_$tree_index"]
      set output [odb::dbNet_create $block "control_tree_net_$tree_index"]
      incr tree_index
      lappend tree_cells $repeater
      lappend tree_nets $output
      $repeater setLocation [expr {round($x)}] [expr {round($y)}]
      $repeater setPlacementStatus PLACED
      [$repeater findITerm A] connect $input
      [$repeater findITerm X] connect $output
      set input $output
      incr added
    }
    if {$count > 0} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  return $added
}

# roots that reach more than two groups of control pins
set roots {}
foreach inst [$block getInsts] {
  foreach pin $control_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict incr roots [[root_net [$iterm getNet]] getName]
    }
  }
}

set tree_index 0
set tree_cells {}
set tree_nets {}
dict for {root_name pin_count} $roots {
  if {$pin_count <= 2 * $fanout} {
    continue
  }
  set root [$block findNet $root_name]
  lassign [net_loads $root] loads inverted_loads buffers

  # old cells out, every load straight on the root
  foreach buffer $buffers {
    set output [output_net $buffer]
    odb::dbInst_destroy $buffer
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  foreach iterm [concat $loads $inverted_loads] {
    $iterm disconnect
    $iterm connect $root
  }

  set first_net [llength $tree_nets]
  lassign [build_tree $root $loads] created levels
  set repeaters 0
  foreach net [lrange $tree_nets $first_net end] {
    incr repeaters [add_repeaters $net]
  }
  puts "control tree: $root_name, [llength $loads] loads, $created buffers in $levels levels and $repeaters repeaters, [llength $buffers] cells replaced"

  # loads that took the inverse get one inverter at the driver and a tree of their own
  if {[llength $inverted_loads]} {
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_4] "control_tree_inverter_$tree_index"]
    set inverse [odb::dbNet_create $block "control_tree_net_$tree_index"]
    incr tree_index
    lassign [point_of [$root getFirstOutput]] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $inverse
    foreach iterm $inverted_loads {
      $iterm disconnect
      $iterm connect $inverse
    }
    set first_net [llength $tree_nets]
    lassign [build_tree $inverse $inverted_loads] created levels
    set repeaters 0
    foreach net [lrange $tree_nets $first_net end] {
      incr repeaters [add_repeaters $net]
    }
    puts "control tree: $root_name inverted, [llength $inverted_loads] loads, $created buffers in $levels levels and $repeaters repeaters"
  }
}

# The trees are kept out of later repairs, which would otherwise buffer their long
# upper nets into chains again.
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}

# supplies of the new cells
global_connect

# clock mux cells keep their kind
# Repair would size the mux's NAND2 stages and the forwarded-clock buffer apart,
# and their matched rise and fall delays hold the 5.88 ns phase rule.
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_mux\.u_(gate_[ab]|join|core_(function|scan|select))\.|^u_clock_out\.} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
