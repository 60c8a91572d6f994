global block dbu core_left core_bottom core_right core_top site_width row_height

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# placement grid
set site_width 0.48
set row_height 3.78

proc snap_x { x } {
  expr {$::core_left + floor(($x - $::core_left) / $::site_width + 1e-6) * $::site_width}
}
proc snap_y { y } {
  expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height + 1e-6) * $::row_height}
}

# macros of one master, in the order of their instance names
proc macros_of { pattern } {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }
}

proc place_at { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

# placement blockage in um
proc keep_out { x1 y1 x2 y2 } {
  if {$x2 <= $x1 || $y2 <= $y1} {
    return
  }
  odb::dbBlockage_create $::block \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
    [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
}

# queue strips
# Four banks along the north edge face down (R0) and four along the south edge face
# up (MX), so every pin edge looks into the channel. A gap at the middle of each strip
# leaves room for the North and South ports.
set queue [macros_of RM_IHPSG13_1P_2048x64*]
if {[llength $queue] != 8} {
  error "expected 8 queue macros, found [llength $queue]"
}
set queue_width 784.48
set queue_height 626.7
set queue_spacing 5.0
set port_gap 80.0
set strip_width [expr {4 * $queue_width + 2 * $queue_spacing + $port_gap}]
set strip_left [snap_x [expr {$core_left + ($core_right - $core_left - $strip_width) / 2}]]
set north_y [snap_y [expr {$core_top - $queue_height}]]
set south_y $core_bottom
set column_x {}
set x $strip_left
foreach column {0 1 2 3} {
  lappend column_x $x
  set x [expr {$x + $queue_width + ($column == 1 ? $port_gap : $queue_spacing)}]
}
foreach inst [lrange $queue 0 3] x $column_x {
  place_at $inst $x $north_y R0
}
foreach inst [lrange $queue 4 7] x $column_x {
  place_at $inst $x $south_y MX
}
set channel_bottom [expr {$south_y + $queue_height}]
set channel_top $north_y

# tap macros
# They sit at the west end of the channel, the first above the lane band facing down
# and the second below it facing up, so both pin edges face the band and the West ports.
set taps [macros_of RM_IHPSG13_2P_*x32*]
if {[llength $taps] < 1 || [llength $taps] > 2} {
  error "expected 1 or 2 tap macros, found [llength $taps]"
}
set lane_band 360.0
set channel_centre [expr {($channel_bottom + $channel_top) / 2}]
set band_bottom [snap_y [expr {$channel_centre - $lane_band / 2}]]
set band_top [snap_y [expr {$channel_centre + $lane_band / 2}]]
set upper [lindex $taps 0]
place_at $upper $core_left $band_top R0
if {[llength $taps] == 2} {
  set lower [lindex $taps 1]
  set lower_height [expr {double([[$lower getMaster] getHeight]) / $dbu}]
  place_at $lower $core_left [snap_y [expr {$band_bottom - $lower_height}]] MX
}

# halos and slivers
# Cells keep 10 um from every macro edge, and the strips of core left at the strip ends
# and between abutting banks are closed, since nothing placed there could route out.
set halo 10.0
foreach inst [concat $queue $taps] {
  set box [$inst getBBox]
  set x1 [expr {double([$box xMin]) / $dbu}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set x2 [expr {double([$box xMax]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  keep_out [expr {max($x1 - $halo, $core_left)}] [expr {max($y1 - $halo, $core_bottom)}] \
    [expr {min($x2 + $halo, $core_right)}] [expr {min($y2 + $halo, $core_top)}]
}
foreach y [list $south_y $north_y] {
  set y_end [expr {$y + $queue_height}]
  keep_out $core_left $y $strip_left $y_end
  keep_out [expr {[lindex $column_x 3] + $queue_width}] $y $core_right $y_end
}

# pins
source $::env(FLOW_DIR)/pins.tcl
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# scan flops
source $::env(FLOW_DIR)/scan_swap.tcl
