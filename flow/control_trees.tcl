global block dbu db fanout level_cells tree_index tree_cells tree_nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Buffer trees for the resets and the scan enable
# Each reset reaches thousands of pins, and a stock repair strings long chains of
# buffers on it. The buffers that synthesis left on these nets are taken out, and
# a tree is built in their place from the placed loads: groups of at most eight
# pins, split by location, then groups of those buffers, up to the driver.
set fanout 8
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

# split points into groups of at most size, halving along the longer side
proc split_groups { points size } {
  set count [llength $points]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set cut [expr {round(double($count) * ($groups / 2) / $groups)}]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_groups [lrange $sorted $cut end] $size]
}

proc point_of { iterm } {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

# a tree of buffers from a driven net to its loads, each buffer at the load nearest
# its group's centre and the top one beside the driver
proc build_tree { root loads } {
  global block db fanout level_cells tree_index tree_cells tree_nets
  set points [lmap iterm $loads { point_of $iterm }]
  set level 0
  set created 0
  while {[llength $points] > 1} {
    set top [expr {[llength $points] <= $fanout}]
    set cell [lindex $level_cells [expr {$top ? "end" : min($level, [llength $level_cells] - 1)}]]
    set next_points {}
    foreach group [split_groups $points $fanout] {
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

  lassign [build_tree $root $loads] created levels
  puts "control tree: $root_name, [llength $loads] loads, $created buffers in $levels levels, [llength $buffers] cells replaced"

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
    lassign [build_tree $inverse $inverted_loads] created levels
    puts "control tree: $root_name inverted, [llength $inverted_loads] loads, $created buffers in $levels levels"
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
