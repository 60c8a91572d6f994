# steps of 40 um from each bin to the nearest cluster, round the macros and halos
proc spare_distances { block centres } {
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {40 * $dbu}]
  set halo [expr {10 * $dbu}]
  set core [$block getCoreArea]
  set columns [expr {[$core xMax] / $bin + 1}]
  set rows [expr {[$core yMax] / $bin + 1}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    for {set column [expr {max(0, $x1 / $bin)}]} {$column * $bin <= $x2} {incr column} {
      for {set row [expr {max(0, $y1 / $bin)}]} {$row * $bin <= $y2} {incr row} {
        set x [expr {$column * $bin + $bin / 2}]
        set y [expr {$row * $bin + $bin / 2}]
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          dict set blocked [list $column $row] 1
        }
      }
    }
  }
  set distance {}
  set front {}
  foreach centre $centres {
    set key [list [expr {int([lindex $centre 0]) / $bin}] [expr {int([lindex $centre 1]) / $bin}]]
    dict set distance $key 0
    lappend front $key
  }
  set step 0
  while {[llength $front]} {
    incr step
    set next {}
    foreach key $front {
      if {[dict exists $blocked $key] && [dict get $distance $key] > 0} {
        continue
      }
      lassign $key column row
      foreach neighbour [list [list [expr {$column + 1}] $row] [list [expr {$column - 1}] $row] \
        [list $column [expr {$row + 1}]] [list $column [expr {$row - 1}]]] {
        lassign $neighbour i j
        if {$i < 0 || $j < 0 || $i >= $columns || $j >= $rows || [dict exists $distance $neighbour]} {
          continue
        }
        dict set distance $neighbour $step
        lappend next $neighbour
      }
    }
    set front $next
  }
  return $distance
}

# distance in um from a point to the nearest cluster
proc spare_distance_at { block distance x y } {
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {40 * $dbu}]
  set key [list [expr {int($x) / $bin}] [expr {int($y) / $bin}]]
  if {![dict exists $distance $key]} {
    return 1e9
  }
  expr {[dict get $distance $key] * 40.0}
}
