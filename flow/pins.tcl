global block dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pins of a released layout
# The chip's top level holds release 1.2, so every signal pin takes its place from
# that release's pin record, and the placer gets no pin to move. The constraints
# below serve a layout without a record.
proc record_pins { path } {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$start < 0 || $end < 0 || ![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
    error "pins: no PINS section or units in $path"
  }
  set pins {}
  foreach entry [lrange [split [string map [list "\n    - " \x01] [string range $text $start $end]] \x01] 1 end] {
    regexp {^(\S+) } $entry -> name
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2] ||
        ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N } $entry -> x y]} {
      error "pins: cannot read the pin $name in $path"
    }
    lappend pins [list $name $layer [expr {($x + ($x1 + $x2) / 2.0) / $units}] [expr {($y + ($y1 + $y2) / 2.0) / $units}] \
      [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}]]
  }
  return $pins
}

if {[info exists ::env(PIN_RECORD)] && $::env(PIN_RECORD) ne ""} {
  set recorded [record_pins $::env(PIN_RECORD)]
  foreach pin $recorded {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  }
  puts "pins: [llength $recorded] pins placed from $::env(PIN_RECORD)"
  return
}

# macro edges in um, found by master
proc macro_boxes { pattern } {
  set boxes {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      set box [$inst getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $::dbu}
      }]
    }
  }
  return $boxes
}

# the port gaps lie between the second and third bank of each strip
set die [$block getDieArea]
set die_middle [expr {double([$die yMax] + [$die yMin]) / 2 / $dbu}]
set north_edges {}
set south_edges {}
foreach box [macro_boxes RM_IHPSG13_1P_2048x64*] {
  lassign $box x1 y1 x2 y2
  if {$y1 > $die_middle} {
    lappend north_edges [list $x1 $x2]
  } else {
    lappend south_edges [list $x1 $x2]
  }
}
proc gap_of { edges } {
  set edges [lsort -real -index 0 $edges]
  list [lindex $edges 1 1] [lindex $edges 2 0]
}
lassign [gap_of $north_edges] north_gap_left north_gap_right
lassign [gap_of $south_edges] south_gap_left south_gap_right

# the lane band lies between the tap macros
set tap_boxes [lsort -real -index 1 [macro_boxes RM_IHPSG13_2P_*x32*]]
if {[llength $tap_boxes] == 2} {
  set band_bottom [lindex $tap_boxes 0 3]
  set band_top [lindex $tap_boxes 1 1]
} else {
  set band_top [lindex $tap_boxes 0 1]
  set band_bottom [expr {$band_top - 360.0}]
}

# pins keep 12 um from the macro corners
set inset 12.0
set north_region "top:[expr {$north_gap_left + $inset}]-[expr {$north_gap_right - $inset}]"
set south_region "bottom:[expr {$south_gap_left + $inset}]-[expr {$south_gap_right - $inset}]"
set west_region "left:[expr {$band_bottom + $inset}]-[expr {$band_top - $inset}]"

# clock pins
# clk_a and clk_b take adjacent tracks at the middle of the south gap, so both reach
# the clock mux above it over equal wires.
set south_centre [expr {($south_gap_left + $south_gap_right) / 2}]
set pin_pitch 1.68
place_pin -pin_name clk_a -layer Metal4 -location [list [expr {$south_centre - $pin_pitch / 2}] 0.5] -pin_size {0.3 1.0}
place_pin -pin_name clk_b -layer Metal4 -location [list [expr {$south_centre + $pin_pitch / 2}] 0.5] -pin_size {0.3 1.0}

# west: sample ports and the forwarded clock
set_io_pin_constraint -region $west_region -pin_names [concat \
  [get_ports {rx_i[*]}] [get_ports {rx_q[*]}] [get_ports rx_valid] \
  [get_ports {cancel_i[*]}] [get_ports {cancel_q[*]}] [get_ports cancel_valid] [get_ports core_clk_out]]

# north: symbol ports
set_io_pin_constraint -region $north_region -pin_names [concat \
  [get_ports {tx_symbol[*]}] [get_ports tx_sof] [get_ports {tx_modcod[*]}] [get_ports tx_valid]]

# south: ahb, clocks, resets, scan and interrupt
set_io_pin_constraint -region $south_region -pin_names [concat \
  [get_ports hsel] [get_ports {haddr[*]}] [get_ports {htrans[*]}] [get_ports hwrite] \
  [get_ports {hsize[*]}] [get_ports {hwdata[*]}] [get_ports hready] \
  [get_ports {hrdata[*]}] [get_ports hreadyout] [get_ports hresp] [get_ports irq] \
  [get_ports hclk] [get_ports scan_clk] [get_ports core_rst_n] [get_ports hresetn] \
  [get_ports scan_mode] [get_ports scan_en] [get_ports {scan_in[*]}] [get_ports {scan_out[*]}]]
