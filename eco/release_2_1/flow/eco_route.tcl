set eco_dir $::env(ECO_DIR)
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $eco_dir/edited.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_thread_count $::env(NUM_CORES)

set routed [dict create]
set names [open $eco_dir/routed_nets.txt]
while {[gets $names name] >= 0} {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  if {[$block findNet $name] eq "NULL"} {
    error "eco route: no net $name"
  }
  dict set routed $name 1
}
close $names

# The path iterator below skips the patches (RECT) of the wiring, so they are read
# from the DEF itself. The names are split, not read as tcl lists, so the DEF
# escapes stay intact.
set patches [dict create]
set layout [open $eco_dir/edited.def]
set in_nets 0
set name ""
while {[gets $layout line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {!$in_nets} {
    continue
  }
  if {[string match "    - *" $line]} {
    set name [lindex [split [string trim $line]] 1]
  }
  foreach {all layer x y x1 y1 x2 y2} [regexp -all -inline \
      {(?:ROUTED|NEW) (\w+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
    dict lappend patches $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
}
close $layout

# Every other net keeps its wiring as fixed special shapes, so that the router can
# neither rip it up nor move it while it routes the patch's nets.
set held 0
set shapes 0
set blockages 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }

  # a wire under a non-default rule keeps that rule's spacing from new wires
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia] || $layer eq "NULL" || [$rule getLayerRule $layer] eq "NULL"} {
        continue
      }
      set grow [expr {max(0, [[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing])}]
      if {$grow > 0} {
        odb::dbObstruction_create $block $layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
          [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
        incr blockages
      }
    }
  }
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  $net setWildConnected
  incr held
}
puts "eco route: $held nets held as $shapes fixed shapes, $blockages blockages for their non-default spacing, [dict size $routed] nets to route"

source $::env(FLOW_DIR)/global_route.tcl
global_route -verbose

# A new wire is long, and a metal-only change can add no diode, so the global
# route climbs to a higher layer next to the gates where a wire would break the
# antenna rule.
repair_antennas -jumper_only -ratio_margin 20 -iterations 3

# More access points for each pin than the default: with the held wires fixed,
# the first ones chosen for some old loads lay too close to a neighbour's wire.
detailed_route -min_access_points 8 -droute_end_iter 20 -output_drc $eco_dir/route_drc.rpt -verbose 1
write_def $eco_dir/routed.def
check_antennas -report_file $eco_dir/antenna.rpt

foreach result {route_drc.rpt routed.def antenna.rpt} {
  if {![file exists $eco_dir/$result]} {
    error "eco route: the router left no $result"
  }
}
set report [open $eco_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
set report [open $eco_dir/antenna.rpt]
set antennas [regexp -all -line {VIOLATED} [read $report]]
close $report
puts "eco route: $violations violations after detailed routing, $antennas antenna violations"
exit [expr {$violations + $antennas > 0}]
