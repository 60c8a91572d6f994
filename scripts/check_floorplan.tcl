# run as: openroad -exit scripts/check_floorplan.tcl, with PLACED_DEF set
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um { value } {
  expr {double($value) / $::dbu}
}
proc result { name ok text } {
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

# flow settings
set settings {}
set config [open $::env(PROJECT_ROOT)/flow/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

# outline
# The core snaps to the site grid, so it may lose up to one row and one site.
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set ok [expr {abs($core_width - 3300) < 0.5 && abs($core_height - 2660) < 7.6}]
foreach margin $margins {
  set ok [expr {$ok && $margin >= 20.0 && $margin <= 24.0}]
}
result outline $ok [format "core %.2f x %.2f um, margins %s um" $core_width $core_height [lmap m $margins { format %.2f $m }]]

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result utilization [expr {$utilization <= 70.0}] \
  [format "%.1f%% of the core (planned start 56%%, at most 70%% placed), cells %.0f um2, macros %.0f um2" \
    $utilization $cell_area $macro_area]

# macro orientation
# The pin edge of every macro must face the channel: down for the north strip, up for
# the south strip, and towards the lane band for the tap macros.
proc pin_side { inst } {
  set box [$inst getBBox]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set above 0
  set below 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set shape [$iterm getBBox]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {$y > $centre_y} {
      incr above
    } else {
      incr below
    }
  }
  expr {$above > $below ? "up" : "down"}
}
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set queue {}
set taps {}
foreach inst $macros {
  if {[string match RM_IHPSG13_1P_2048x64* [[$inst getMaster] getName]]} {
    lappend queue $inst
  } else {
    lappend taps $inst
  }
}
set wrong {}
set north 0
foreach inst $queue {
  set box [$inst getBBox]
  set upper [expr {[$box yMin] > $die_middle}]
  incr north $upper
  set want [expr {$upper ? "R0" : "MX"}]
  set facing [expr {$upper ? "down" : "up"}]
  if {[$inst getOrient] ne $want || [pin_side $inst] ne $facing} {
    lappend wrong "[$inst getName] [$inst getOrient] pins [pin_side $inst]"
  }
}
set tap_order [lsort -integer -index 1 [lmap inst $taps { list $inst [[$inst getBBox] yMin] }]]
if {[llength $tap_order] == 2} {
  lassign [lindex $tap_order 0] lower
  lassign [lindex $tap_order 1] upper
  if {[$lower getOrient] ne "MX" || [pin_side $lower] ne "up"} {
    lappend wrong "[$lower getName] [$lower getOrient] pins [pin_side $lower]"
  }
} else {
  lassign [lindex $tap_order 0] upper
}
if {[$upper getOrient] ne "R0" || [pin_side $upper] ne "down"} {
  lappend wrong "[$upper getName] [$upper getOrient] pins [pin_side $upper]"
}
result orientation [expr {[llength $queue] == 8 && $north == 4 && [llength $wrong] == 0}] \
  "[llength $queue] queue macros ($north north), [llength $taps] tap macros[expr {[llength $wrong] ? ": [join $wrong {, }]" : ""}]"

# keep-outs
# No cell may lie within a macro's 10 um halo, no macro may overlap another, and the
# 100 um band in front of each queue strip's pin edge must hold no macro.
set halo [expr {round(10.0 * $dbu)}]
set band [expr {round(100.0 * $dbu)}]
set intruders 0
set example ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      set example " such as [$inst getName] at [$macro getName]"
      break
    }
  }
}
set clashes {}
foreach a $macros {
  set box [$a getBBox]
  if {$a in $queue} {
    set facing [pin_side $a]
    set band_low [expr {$facing eq "up" ? [$box yMax] : [$box yMin] - $band}]
    set band_high [expr {$facing eq "up" ? [$box yMax] + $band : [$box yMin]}]
  }
  foreach b $macros {
    if {$a eq $b} {
      continue
    }
    set other [$b getBBox]
    if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
      lappend clashes "[$a getName] overlaps [$b getName]"
    }
    if {$a in $queue && [$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] &&
        $band_high > [$other yMin] && $band_low < [$other yMax]} {
      lappend clashes "[$b getName] in the pin band of [$a getName]"
    }
  }
}
result keep-outs [expr {$intruders == 0 && [llength $clashes] == 0}] \
  "$intruders cells inside a 10 um halo$example, [llength $clashes] macro clashes[expr {[llength $clashes] ? ": [lindex $clashes 0]" : ""}]"

# pin sides
proc port_side { bterm } {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  set gaps [list left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]]
  lindex [lsort -integer -stride 2 -index 1 $gaps] 0
}
set wanted {
  rx_* left cancel_* left core_clk_out left
  tx_* top
  h* bottom irq bottom clk_a bottom clk_b bottom scan_* bottom core_rst_n bottom
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach {pattern side} $wanted {
    if {[string match $pattern $name]} {
      if {[port_side $bterm] ne $side} {
        lappend misplaced "$name on [port_side $bterm]"
      }
      break
    }
  }
}
set clock_a_x [[[$block findBTerm clk_a] getBBox] xMin]
set clock_b_x [[[$block findBTerm clk_b] getBBox] xMin]
set clock_gap [um [expr {abs($clock_a_x - $clock_b_x)}]]
result pin-sides [expr {[llength $misplaced] == 0 && $clock_gap <= 2.0}] \
  "[llength $misplaced] ports off their side[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {, }]" : ""}], clk_a to clk_b [format %.2f $clock_gap] um"

# routing layers
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {(!$supply && [$layer getRoutingLevel] > $top_level) || ($supply && [$layer getName] ne "TopMetal1")} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
result routing-layers [expr {$top_layer eq "Metal5" && [llength $high_pins] == 0 && $top_metal2 == 0}] \
  "MAX_ROUTING_LAYER $top_layer, [llength $high_pins] pins off their layers, $top_metal2 supply shapes on TopMetal2"

# clock source of a pin, through buffers, inverters and clock gates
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
    set input [[$driver getInst] findITerm [expr {$cell eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
    set net [$input getNet]
  }
  return ""
}

# the driver of a net behind buffers
proc source_driver { net } {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# the nets that repeat a net, through buffers and inverter pairs; repair on the routed
# layout puts both on scan paths
proc repeated_nets { net } {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry current inverted
    if {!$inverted} {
      lappend found $current
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
        lappend pending [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv_* $cell]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

# scan pins reached from a net
proc scan_sinks { net } {
  set found {}
  foreach current [repeated_nets $net] {
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [$iterm getInst]
      }
    }
  }
  return $found
}

# ports reached from a net
proc port_sinks { net } {
  set found {}
  foreach current [repeated_nets $net] {
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

# synchronizer first stages: the flop takes data from another clock, a port or a
# constant, and feeds only one other flop's D
set scan_flops {}
set domain {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    dict set domain [$inst getName] [clock_source [$inst findITerm CLK]]
  }
}
set first_stages {}
foreach inst $scan_flops {
  set readers {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend readers $iterm
    }
  }
  if {[llength $readers] != 1 || [[[lindex $readers 0] getMTerm] getName] ne "D"} {
    continue
  }
  set driver [source_driver [[$inst findITerm D] getNet]]
  if {$driver eq ""} {
    dict set first_stages [$inst getName] 1
    continue
  }
  set from [$driver getInst]
  set from_cell [[$from getMaster] getName]
  if {[string match sg13g2_tie* $from_cell] ||
      ([dict exists $domain [$from getName]] && [dict get $domain [$from getName]] ne [dict get $domain [$inst getName]])} {
    dict set first_stages [$inst getName] 1
  }
}

# scan chains, traced from each scan_in port
set chains {}
set seen {}
set broken {}
for {set index 0} {$index < 8} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set chain {}
  set sinks [scan_sinks [$port getNet]]
  while {[llength $sinks] == 1} {
    set inst [lindex $sinks 0]
    if {[dict exists $seen [$inst getName]]} {
      lappend broken "chain $index loops at [$inst getName]"
      break
    }
    dict set seen [$inst getName] 1
    lappend chain $inst
    set sinks [scan_sinks [[$inst findITerm Q] getNet]]
  }
  if {[llength $sinks] > 1} {
    lappend broken "chain $index forks after [llength $chain] flops"
  }
  set last [lindex $chain end]
  if {$last eq "" || "scan_out\[$index\]" ni [port_sinks [[$last findITerm Q] getNet]]} {
    lappend broken "chain $index does not reach scan_out\[$index\]"
  }
  lappend chains $chain
}
set sources [lsort -unique [dict values $domain]]
set counts [lmap source $sources { llength [lsearch -all [dict values $domain] $source] }]
set core_source [lindex $sources [lsearch -exact $counts [tcl::mathfunc::max {*}$counts]]]
set mixed {}
set sync_ends {}
set index 0
foreach chain $chains {
  set want [expr {$index < 7 ? "core" : "ahb"}]
  foreach inst $chain {
    set is_core [expr {[dict get $domain [$inst getName]] eq $core_source}]
    if {($want eq "core") != $is_core} {
      lappend mixed "chain $index holds [$inst getName]"
      break
    }
  }
  if {[llength $chain] && [dict exists $first_stages [[lindex $chain end] getName]]} {
    lappend sync_ends "chain $index ends on [[lindex $chain end] getName]"
  }
  incr index
}
set left_out [expr {[llength $scan_flops] - [dict size $seen]}]
set lengths [lmap chain $chains { llength $chain }]
result scan-chains [expr {[llength $broken] == 0 && [llength $mixed] == 0 && [llength $sync_ends] == 0 && $left_out == 0 && [llength $sources] == 2}] \
  "lengths $lengths, [llength $sources] trees, $left_out scan flops unchained, [dict size $first_stages] synchronizer first stages[join [concat $broken $mixed $sync_ends] {, }]"

# scan_en tree
# Every net from the port to the scan flops stays within the library's fanout of 8.
set widest 0
set tree_nets 0
set reached 0
set gates 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  incr tree_nets
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? "X" : "Y"}]] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SCE" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr reached
    } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
      incr gates
    }
  }
  set widest [expr {max($widest, $loads)}]
}
result scan-enable [expr {$widest <= 8 && $reached == [llength $scan_flops]}] \
  "$tree_nets nets, at most $widest loads on one, $reached of [llength $scan_flops] scan flops and $gates clock gates reached"

# spare cells
# Every cluster holds the whole mix, one of the bus slave and one of the crossing a
# bank-bit kit besides, every standard cell lies within the reach of a cluster, the
# spares are 1 to 2% of the standard cells, and no cluster stands in a halo, a queue
# capture band, a tap bus or the clock mux group (DEUTZIA-PCC specification, section
# Spare cells).
set spare_mix {
  sg13g2_inv_1 1 sg13g2_inv_4 1 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_nand2_1 1 sg13g2_nand2_2 1
  sg13g2_nor2_1 1 sg13g2_nor2_2 1 sg13g2_a21oi_1 1 sg13g2_a21oi_2 1 sg13g2_mux2_1 1 sg13g2_mux2_2 1
  sg13g2_xor2_1 1 sg13g2_a22oi_1 1 sg13g2_tielo 4
}
set spare_reach 440.0
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
    dict lappend clusters $index $inst
  }
}
set incomplete {}
set spare_centres {}
set spare_count 0
set spare_flops {core 0 ahb 0}
set kit_cells 0
dict for {index members} $clusters {
  set found {}
  set flops 0
  set xs {}
  set ys {}
  foreach inst $members {
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $cell]} {
      dict incr spare_flops [expr {[dict get $domain [$inst getName]] eq $core_source ? "core" : "ahb"}]
    }
    if {[string match spare_*_kit_* [$inst getName]]} {
      incr kit_cells
    } else {
      dict incr found $cell
      if {[string match sg13g2_sdf* $cell]} {
        incr flops
      }
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  incr spare_count [llength $members]
  set whole [expr {$flops == 2}]
  dict for {cell count} $spare_mix {
    if {![dict exists $found $cell] || [dict get $found $cell] != $count} {
      set whole 0
    }
  }
  if {!$whole} {
    lappend incomplete $index
  }
  dict set spare_centres $index [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
result spare-clusters [expr {[dict size $clusters] > 0 && [llength $incomplete] == 0}] \
  "[dict size $clusters] clusters, $spare_count cells ($kit_cells of them in kits), [dict get $spare_flops core] flip-flops on core_clk and [dict get $spare_flops ahb] on hclk, [llength $incomplete] without the whole mix [lrange $incomplete 0 4]"

source [file join [file dirname [info script]] spare_kits.tcl]
result spare-kits {*}[spare_kits $block $clusters $spare_centres]

source [file join [file dirname [info script]] spare_reach.tcl]
set reach_map [spare_distances $block [dict values $spare_centres]]
set farthest 0.0
set standard 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr standard
  set box [$inst getBBox]
  set farthest [expr {max($farthest, [spare_distance_at $block $reach_map \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]])}]
}
result spare-reach [expr {$farthest <= $spare_reach}] \
  [format "every standard cell within %.0f um of a cluster round the macros (at most %.0f)" $farthest $spare_reach]
result spare-share [expr {$spare_count >= 0.01 * $standard && $spare_count <= 0.02 * $standard}] \
  [format "%.2f%% of %d standard cells (1 to 2%%)" [expr {100.0 * $spare_count / max($standard, 1)}] $standard]

set areas {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] halo]
}
set queue_bottom {}
set queue_top {}
set tap_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    if {[$inst getOrient] eq "MX"} {
      lappend queue_bottom [$box yMax]
    } else {
      lappend queue_top [$box yMin]
    }
  } else {
    lappend tap_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set band [expr {110 * $dbu}]
set south_edge [tcl::mathfunc::max {*}$queue_bottom]
set north_edge [tcl::mathfunc::min {*}$queue_top]
lappend areas [list [$core xMin] $south_edge [$core xMax] [expr {$south_edge + $band}] "capture band"]
lappend areas [list [$core xMin] [expr {$north_edge - $band}] [$core xMax] $north_edge "capture band"]
if {[llength $tap_boxes] == 2} {
  lassign [lsort -integer -index 1 $tap_boxes] lower upper
  set tap_right [expr {max([lindex $lower 2], [lindex $upper 2]) + 10 * $dbu}]
  lappend areas [list [$core xMin] [lindex $lower 3] $tap_right [expr {[lindex $lower 3] + 60 * $dbu}] "tap bus"]
  lappend areas [list [$core xMin] [expr {[lindex $upper 1] - 60 * $dbu}] $tap_right [lindex $upper 1] "tap bus"]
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
lappend areas [list [tcl::mathfunc::min {*}$mux_x] [tcl::mathfunc::min {*}$mux_y] [tcl::mathfunc::max {*}$mux_x] [tcl::mathfunc::max {*}$mux_y] "clock mux group"]
set intruders {}
dict for {index members} $clusters {
  foreach inst $members {
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x1 y1 x2 y2 what
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        lappend intruders "[$inst getName] in $what"
        break
      }
    }
  }
}
result spare-places [expr {[llength $intruders] == 0}] \
  "[llength $intruders] spare cells in a halo, capture band, tap bus or the clock mux group [lrange $intruders 0 2]"

# supplies and macro legality
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply-pins [expr {[llength $unconnected] == 0}] \
  "[llength $unconnected] supply pins on no net [lrange $unconnected 0 4]"

set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  if {!$inside || !$on_grid || [$inst getPlacementStatus] ne "FIRM"} {
    lappend illegal "[$inst getName] inside $inside grid $on_grid [$inst getPlacementStatus]"
  }
}
result macro-legal [expr {[llength $illegal] == 0}] "[llength $illegal] macros outside the core, off grid or not fixed [lrange $illegal 0 2]"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
