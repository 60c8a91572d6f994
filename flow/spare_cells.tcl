global block dbu db core margin keep_outs reach bin bins blocked covered centres domains spare_site spare_row spare_fixed spare_rows

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_site [expr {round(0.48 * $dbu)}]
set spare_row [expr {round(3.78 * $dbu)}]

# cluster mix
# Each function comes in two drive strengths where the library has them, since a
# metal-only change can neither resize nor add a cell. xor2 and a22oi have one.
set gate_mix {
  inv_1 inv_4 buf_2 buf_4 nand2_1 nand2_2 nor2_1 nor2_2
  a21oi_1 a21oi_2 mux2_1 mux2_2 xor2_1 a22oi_1
}
set tie_fanout 8

# Reach is measured in 40 um steps round the macros. It is checked against 440 um on
# the routed database and planned at 360 um, two steps less, because cells move and
# buffers are added before routing. One step was not enough where global placement
# pulls a macro's tie cells to its pin edge.
set reach [expr {360 * $dbu}]

# domains: a register of the last change in each, and the nets it hangs on
proc ungated_clock { net } {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    return [[[$driver getInst] findITerm CLK] getNet]
  }
  return $net
}
set domains {}
# On hclk the bus slave resets with hresetn, the crossing's bank side with the core
# reset as well and its handshake with either, so each has its own reference.
foreach {domain reference} {
  core {u_cdc.saturation_count[0]$_DFF_PP0_}
  ahb {u_ahb.irq_enable[2]$_DFFE_PP0P_}
  ahb_core {u_cdc.bank_send[0]$_DFF_PP0_}
  ahb_link {u_cdc.bank_request$_DFFE_PN0P_}
} {
  set inst [$block findInst $reference]
  if {$inst eq "NULL"} {
    error "spare: reference register $reference not found"
  }
  dict set domains $domain [list [ungated_clock [[$inst findITerm CLK] getNet]] [[$inst findITerm RESET_B] getNet]]
}
set scan_enable [[$block findBTerm scan_en] getNet]

# keep-out areas for cluster centres
# Macros with their halos (the floorplan's blockages), the queue capture bands along
# the strip pin edges, the tap buses along the pin edges of the tap macros and the
# clock mux group.
set margin [expr {25 * $dbu}]
set keep_outs {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set queue_bottom {}
set queue_top {}
set taps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[string match RM_IHPSG13_1P_* $master]} {
    if {[$inst getOrient] eq "MX"} {
      lappend queue_bottom [$box yMax]
    } else {
      lappend queue_top [$box yMin]
    }
  } elseif {[string match RM_IHPSG13_2P_* $master]} {
    lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set band [expr {110 * $dbu}]
set south_edge [tcl::mathfunc::max {*}$queue_bottom]
set north_edge [tcl::mathfunc::min {*}$queue_top]
lappend keep_outs [list [$core xMin] $south_edge [$core xMax] [expr {$south_edge + $band}]]
lappend keep_outs [list [$core xMin] [expr {$north_edge - $band}] [$core xMax] $north_edge]
set tap_bus [expr {60 * $dbu}]
if {[llength $taps] == 2} {
  lassign [lsort -integer -index 1 $taps] lower upper
  set tap_right [expr {max([lindex $lower 2], [lindex $upper 2]) + 10 * $dbu}]
  lappend keep_outs [list [$core xMin] [lindex $lower 3] $tap_right [expr {[lindex $lower 3] + $tap_bus}]]
  lappend keep_outs [list [$core xMin] [expr {[lindex $upper 1] - $tap_bus}] $tap_right [lindex $upper 1]]
}
set mux_x {}
set mux_y {}
foreach inst [$block getInsts] {
  if {[string match u_clock_mux.* [$inst getName]]} {
    set box [$inst getBBox]
    lappend mux_x [$box xMin] [$box xMax]
    lappend mux_y [$box yMin] [$box yMax]
  }
}
lappend keep_outs [list [tcl::mathfunc::min {*}$mux_x] [tcl::mathfunc::min {*}$mux_y] \
  [tcl::mathfunc::max {*}$mux_x] [expr {[tcl::mathfunc::max {*}$mux_y] + 20 * $dbu}]]

proc is_free { x y } {
  global core margin keep_outs
  if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin || $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
    return 0
  }
  foreach box $keep_outs {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
      return 0
    }
  }
  return 1
}

# nearest free point, searched on rings of 10 um out to the given distance
proc free_point { x y limit } {
  global dbu
  if {[is_free $x $y]} {
    return [list $x $y]
  }
  set step [expr {10 * $dbu}]
  for {set ring $step} {$ring <= $limit} {incr ring $step} {
    for {set along [expr {-$ring}]} {$along <= $ring} {incr along $step} {
      foreach {dx dy} [list $along [expr {-$ring}] $along $ring [expr {-$ring}] $along $ring $along] {
        if {[is_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
          return [list [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
  }
  return {}
}

# placed standard cells, counted in bins of 40 um, the cover targets
set bin [expr {40 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict incr bins [list [expr {$x / $bin}] [expr {$y / $bin}]]
}

# Every bin with room for a cell counts as well, since buffers come later where no
# cell was; a bin at the edge of a halo has room at its corners.
set inset [expr {$dbu}]
for {set column [expr {[$core xMin] / $bin}]} {$column * $bin < [$core xMax]} {incr column} {
  for {set row [expr {[$core yMin] / $bin}]} {$row * $bin < [$core yMax]} {incr row} {
    set x1 [expr {$column * $bin + $inset}]
    set y1 [expr {$row * $bin + $inset}]
    set x2 [expr {($column + 1) * $bin - $inset}]
    set y2 [expr {($row + 1) * $bin - $inset}]
    set room 0
    foreach {x y} [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $x1 $y1 $x1 $y2 $x2 $y1 $x2 $y2] {
      if {$x <= [$core xMin] || $x >= [$core xMax] || $y <= [$core yMin] || $y >= [$core yMax]} {
        continue
      }
      set inside 0
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        set room 1
        break
      }
    }
    if {$room} {
      dict incr bins [list $column $row]
    }
  }
}

proc bin_centre { key } {
  lassign $key column row
  list [expr {$column * $::bin + $::bin / 2}] [expr {$row * $::bin + $::bin / 2}]
}

# bins whose centre lies in a macro or its halo, which wires go round
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  for {set column [expr {[$box xMin] / $bin}]} {$column * $bin <= [$box xMax]} {incr column} {
    for {set row [expr {[$box yMin] / $bin}]} {$row * $bin <= [$box yMax]} {incr row} {
      set x [expr {$column * $bin + $bin / 2}]
      set y [expr {$row * $bin + $bin / 2}]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        dict set blocked [list $column $row] 1
      }
    }
  }
}

# bins within reach of a point, stepping bin to bin round the macros; a blocked bin
# is reached but not passed, since cells stand at its edge
proc bins_near { x y } {
  global bin bins reach blocked
  set start [list [expr {$x / $bin}] [expr {$y / $bin}]]
  set seen [dict create $start 1]
  set front [list $start]
  for {set step 0} {$step < $reach / $bin && [llength $front]} {incr step} {
    set next {}
    foreach key $front {
      if {[dict exists $blocked $key] && $key ne $start} {
        continue
      }
      lassign $key column row
      foreach neighbour [list [list [expr {$column + 1}] $row] [list [expr {$column - 1}] $row] \
        [list $column [expr {$row + 1}]] [list $column [expr {$row - 1}]]] {
        if {![dict exists $seen $neighbour]} {
          dict set seen $neighbour 1
          lappend next $neighbour
        }
      }
    }
    set front $next
  }
  set near {}
  foreach key [dict keys $seen] {
    if {[dict exists $bins $key]} {
      lappend near $key
    }
  }
  return $near
}

set covered {}
proc cover { x y kind } {
  global centres covered
  lappend centres [list $x $y $kind]
  foreach key [bins_near $x $y] {
    dict set covered $key 1
  }
}

# centres
# The likeliest places of a change get two clusters each, at the centres of the
# halves of their registers, before the rest is covered.
set centres {}
foreach unit {u_ahb u_cdc u_canceller u_tracker} {
  set points {}
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend points [$inst getLocation]
    }
  }
  if {[llength $points] < 2} {
    error "spare: no registers of $unit"
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 0 }]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 1 }]] / [llength $part]}]
    set point [free_point $x $y $reach]
    if {$point ne ""} {
      cover {*}$point $unit
    }
  }
}

# candidate centres: free points on a 40 um grid, and along the middle of each
# port gap, which is narrower than the grid
set candidates {}
for {set x [expr {[$core xMin] + $bin / 2}]} {$x < [$core xMax]} {incr x $bin} {
  for {set y [expr {[$core yMin] + $bin / 2}]} {$y < [$core yMax]} {incr y $bin} {
    if {[is_free $x $y]} {
      lappend candidates [list $x $y]
    }
  }
}
set queue_sides [lsort -integer -unique [concat {*}[lmap inst [$block getInsts] {
  expr {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]] ? [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] : [list]}
}]]]
foreach {left right} [lrange $queue_sides 1 end-1] {
  if {$right - $left > 50 * $dbu} {
    set x [expr {($left + $right) / 2}]
    for {set y [expr {[$core yMin] + $bin / 2}]} {$y < [$core yMax]} {incr y $bin} {
      if {[is_free $x $y]} {
        lappend candidates [list $x $y]
      }
    }
  }
}

# the rest, one cluster at a time at the candidate that brings most cells into reach
set candidate_bins {}
foreach candidate $candidates {
  lappend candidate_bins [bins_near {*}$candidate]
}
while 1 {
  set best -1
  set best_gain 0
  foreach candidate $candidates near $candidate_bins {
    set gain 0
    foreach key $near {
      if {![dict exists $covered $key]} {
        incr gain [dict get $bins $key]
      }
    }
    if {$gain > $best_gain} {
      set best_gain $gain
      set best $candidate
    }
  }
  if {$best_gain == 0} {
    break
  }
  cover {*}$best cover
}

set left 0
set left_bins {}
dict for {key count} $bins {
  if {![dict exists $covered $key]} {
    incr left $count
    lappend left_bins [lmap value [bin_centre $key] { expr {$value / $dbu} }]
  }
}
set kinds {}
foreach centre $centres {
  dict incr kinds [lindex $centre 2]
}
puts "spare: [llength $centres] centres ($kinds), $left cells and free sites out of reach [lrange $left_bins 0 4]"

# rows, by index from the bottom of the core, with the stretches that they cover
array unset spare_rows
foreach segment [$block getRows] {
  set box [$segment getBBox]
  set row [expr {([$box yMin] - [$core yMin]) / $spare_row}]
  lappend spare_rows($row) [list [$box xMin] [$box xMax] [$segment getOrient]]
}

# row occupancy of the cells that stay where they are
proc occupied_add { row x1 x2 } {
  global spare_fixed
  lappend spare_fixed($row) [list $x1 $x2]
}
array unset spare_fixed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $spare_row} {
    occupied_add [expr {($y - [$core yMin]) / $spare_row}] [$box xMin] [$box xMax]
  }
}

proc on_site { x base } {
  global spare_site
  expr {$base + (($x - $base + $spare_site - 1) / $spare_site) * $spare_site}
}

# first free place at or after x in a row for a cell of the given width, with the
# row's orientation there
proc free_site { row x width } {
  global spare_fixed spare_rows
  if {![info exists spare_rows($row)]} {
    error "spare: no row $row"
  }
  foreach segment [lsort -integer -index 0 $spare_rows($row)] {
    lassign $segment x1 x2 orient
    set place [on_site [expr {max($x, $x1)}] $x1]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span [expr {[info exists spare_fixed($row)] ? $spare_fixed($row) : {}}] {
        lassign $span used1 used2
        if {$place < $used2 && $place + $width > $used1} {
          set place [on_site $used2 $x1]
          set moved 1
        }
      }
    }
    if {$place + $width <= $x2} {
      return [list $place $orient]
    }
  }
  error "spare: row $row is full after [expr {double($x) / $::dbu}] um"
}

# a cluster's cells side by side over a few rows around its centre, locked in place
proc place_spare { inst row x } {
  global spare_row core
  set width [[$inst getMaster] getWidth]
  lassign [free_site $row $x $width] x orient
  $inst setOrient $orient
  $inst setLocation $x [expr {[$core yMin] + $row * $spare_row}]
  $inst setPlacementStatus LOCKED
  occupied_add $row $x [expr {$x + $width}]
  return [expr {$x + $width}]
}

proc new_cell { master name } {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster sg13g2_$master] $name]
  if {$inst eq "NULL"} {
    error "spare: could not create $name"
  }
  return $inst
}

# clock trees with registers in reach of a centre
proc trees_near { x y } {
  global block reach
  set core_clock [lindex [dict get $::domains core] 0]
  set ahb_clock [lindex [dict get $::domains ahb] 0]
  set found {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] flop_x flop_y
    if {abs($flop_x - $x) + abs($flop_y - $y) > $reach} {
      continue
    }
    set clock [ungated_clock [[$inst findITerm CLK] getNet]]
    if {$clock eq $core_clock} {
      dict set found core 1
    } elseif {$clock eq $ahb_clock} {
      dict set found ahb 1
    }
  }
  dict keys $found
}

# The crossing's two clusters take a flip-flop on each of its hclk resets.
set flop_plan {}
set crossing 0
foreach centre $centres {
  lassign $centre x y kind
  set near [trees_near $x $y]
  if {$kind eq "u_cdc"} {
    lappend flop_plan [list core sdfrbpq_1 [lindex {ahb_core ahb_link} $crossing] sdfrbpq_1]
    incr crossing
  } elseif {[llength $near] == 2} {
    lappend flop_plan [list core sdfrbpq_1 ahb sdfrbpq_1]
  } elseif {$near eq "ahb"} {
    lappend flop_plan [list ahb sdfrbpq_1 ahb sdfrbpq_2]
  } else {
    lappend flop_plan [list core sdfrbpq_1 core sdfrbpq_2]
  }
}

# bank-bit kit
# A new bank bit takes the bus register (hclk, bus reset), the held copy (hclk,
# bank-side reset), two core copies and four load muxes. The first cluster of the
# bus slave and of the crossing each get a kit, with flip-flops on the handshake
# reset as well.
set kit_flops {ahb 1 ahb_core 2 ahb_link 2 core 2}
set kit_muxes 4
set kits {}

proc new_flop { master name domain } {
  global domains scan_enable
  lassign [dict get $domains $domain] clock reset
  set inst [new_cell $master $name]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm RESET_B] connect $reset
  [$inst findITerm SCE] connect $scan_enable
  return $inst
}

# every data input held low by tie cells of at most eight loads
proc tie_inputs { members prefix } {
  global block tie_fanout
  set inputs {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ni {SCD}} {
        lappend inputs $iterm
      }
    }
  }
  set ties {}
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set tie [new_cell tielo "${prefix}_tie_[llength $ties]"]
    set net [odb::dbNet_create $block "${prefix}_tie_net_[llength $ties]"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    lappend ties $tie
  }
  return $ties
}

# output keep-outs
# The router would run other nets over an open output, which a metal-only change
# then cannot reach with every other wire held. Metal2 is kept out over each output
# shape, grown along the track by the half length of a via1 pad (0.145 um) so that
# a via on any part of the pin lands clear. Nothing is added across the track, since
# the inputs beside the output reach their tie nets on the next tracks.
set metal2 [[$db getTech] findLayer Metal2]
set access_margin [expr {round(0.145 * $dbu)}]
set keep_out_count 0
proc keep_output_clear { inst } {
  global block metal2 access_margin keep_out_count
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "Metal1"} {
          continue
        }
        set box [$shape getBox]
        $transform apply $box
        odb::dbObstruction_create $block $metal2 [$box xMin] [expr {[$box yMin] - $access_margin}] \
          [$box xMax] [expr {[$box yMax] + $access_margin}]
        incr keep_out_count
      }
    }
  }
}

set index 0
set spare_count 0
foreach centre $centres flops $flop_plan {
  lassign $centre x y kind
  set prefix "spare_$index"
  set row [expr {($y - [$core yMin]) / $spare_row}]

  # gates
  set gates {}
  foreach master $gate_mix {
    lappend gates [new_cell $master "${prefix}_$master"]
  }
  set members $gates

  # flip-flops on their domain's clock, reset and scan enable, chained by the stitch
  # Their placement is locked but dont_touch is left off, since the tree builder
  # refuses a sink that carries it.
  set flop_index 0
  foreach {domain master} $flops {
    lappend members [new_flop $master "${prefix}_${domain}_flop_$flop_index" $domain]
    incr flop_index
  }
  set members [concat [tie_inputs $members $prefix] $members]

  # The kit takes rows of its own above the mix, one flip-flop to a row with a mux
  # or a tie cell beside it, so that the cluster keeps its width.
  set kit_rows {}
  if {$kind in {u_ahb u_cdc} && ![dict exists $kits $kind]} {
    dict set kits $kind $index
    set kit_flop_cells {}
    dict for {domain count} $kit_flops {
      for {set flop_index 0} {$flop_index < $count} {incr flop_index} {
        lappend kit_flop_cells [new_flop sdfrbpq_1 "${prefix}_kit_${domain}_flop_$flop_index" $domain]
      }
    }
    set kit_gates {}
    for {set mux_index 0} {$mux_index < $kit_muxes} {incr mux_index} {
      lappend kit_gates [new_cell mux2_1 "${prefix}_kit_mux2_1_$mux_index"]
    }
    set gates [concat $gates $kit_gates]
    set kit_ties [tie_inputs [concat $kit_flop_cells $kit_gates] "${prefix}_kit"]
    foreach flop $kit_flop_cells beside [concat $kit_gates $kit_ties] {
      lappend kit_rows [concat [list $flop] $beside]
    }
  }

  # dont_touch once connected, so that repair neither sizes nor removes them
  foreach inst $gates {
    $inst setDoNotTouch 1
  }

  # four rows of about 22 um around the centre, so that a cluster fits a port gap
  set total 0
  foreach inst $members {
    incr total [[$inst getMaster] getWidth]
  }
  set rows [expr {4 + [llength $kit_rows]}]
  set start [expr {$x - $total / 4 / 2}]
  set cursor $start
  set first_row [expr {$row - $rows / 2}]
  set current $first_row
  foreach inst $members {
    if {$cursor - $start >= $total / 4} {
      incr current
      set cursor $start
    }
    set cursor [place_spare $inst $current $cursor]
  }
  foreach kit_row $kit_rows {
    incr current
    set cursor $start
    foreach inst $kit_row {
      set cursor [place_spare $inst $current $cursor]
    }
  }
  set members [concat $members {*}$kit_rows]
  foreach inst $gates {
    keep_output_clear $inst
  }
  incr spare_count [llength $members]
  puts "spare: cluster $index at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] ($kind) holds [llength $members] cells in [expr {$current - $first_row + 1}] rows, flip-flops on [lsort -unique [dict keys $flops]][expr {[llength $kit_rows] ? ", a bank-bit kit among them" : ""}]"
  incr index
}
foreach unit {u_ahb u_cdc} {
  if {![dict exists $kits $unit]} {
    error "spare: no cluster of $unit for a bank-bit kit"
  }
}
puts "spare: $spare_count cells in $index clusters, kits in clusters [dict values $kits], $keep_out_count output keep-outs on Metal2"
