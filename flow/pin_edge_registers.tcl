global block
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each macro output is captured in a register that must sit at the macro's pin edge,
# because the read leaves little of the period. The placer pulls the captures of the
# corner banks towards the logic they feed, so each capture flop is put just outside
# the halo in front of its pin, and held there through global placement.
set offset [expr {round(16.0 * $dbu)}]
set row_pitch [expr {round(3.78 * $dbu)}]
set held {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set orient [$macro getOrient]
  set index 0
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pending [list [$iterm getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set inst [$sink getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $cell]} {
          lappend pending [[$inst findITerm X] getNet]
          continue
        }

        # a capture with a load enable has up to three gates in front of D, each read only once
        set steps 0
        while {![string match sg13g2_sdf* $cell] && ![[$inst getMaster] isBlock] && $steps < 3} {
          set readers {}
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              foreach reader [[$pin getNet] getITerms] {
                if {[$reader isInputSignal]} {
                  lappend readers $reader
                }
              }
            }
          }
          if {[llength $readers] != 1} {
            break
          }
          set sink [lindex $readers 0]
          set inst [$sink getInst]
          set cell [[$inst getMaster] getName]
          incr steps
        }
        if {[string match sg13g2_sdf* $cell] && [[$sink getMTerm] getName] eq "D"} {
          # two rows in front of the pins, alternating, so neighbours do not pile up
          set depth [expr {$offset + ($index % 2) * $row_pitch}]
          if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
            set y [expr {[$box yMax] + $depth}]
          } else {
            set y [expr {[$box yMin] - $depth - [[$inst getMaster] getHeight]}]
          }
          $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
          $inst setPlacementStatus PLACED
          lappend held $inst
          incr index
        }
      }
    }
  }
}
puts "pin edge: [llength $held] capture flops moved to their macro pins"
