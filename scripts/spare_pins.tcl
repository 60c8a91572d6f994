# shapes of an instance pin on one layer, placed, as {x1 y1 x2 y2} in database units
proc spare_pin_rects { iterm layer } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set origin [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne $layer} {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      if {$orient ni {R0 MX MY R180}} {
        error "spare pins: [$inst getName] stands in $orient"
      }
      lappend rects [list [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}] \
        [expr {[$origin xMin] + $x2}] [expr {[$origin yMin] + $y2}]]
    }
  }
  return $rects
}
