# Clock mux group
# The mux cells are placed by script in the rows above clk_a and clk_b and locked, so
# that every stage of the mux drives the same short wires and loads in every layout.
# The nand2 stages take one row, in signal order, each in a slot wide enough for the
# larger size that the balance after the tree may pick. The trunk's lead buffer slot
# is kept free by a blockage, which holds that buffer until the mux balance on the
# routed block. The side cells of each clock (latch, enable, reset and late reset
# flip-flops, and the inverter of the falling-edge flip-flops) fill the rows above,
# clk_a to the west and clk_b to the east.
global mux_block mux_dbu mux_core mux_site
set mux_block [ord::get_db_block]
set mux_dbu [$mux_block getDbUnitsPerMicron]
set mux_core [$mux_block getCoreArea]
set mux_site 0.48
set mux_row 3.78
set stage_slot 2.88
set lead_slot 3.84

proc mux_um { value } {
  expr {double($value) / $::mux_dbu}
}

proc pin_centre { name } {
  set box [lindex [[lindex [[$::mux_block findBTerm $name] getBPins] 0] getBoxes] 0]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $::mux_dbu}
}

proc mux_snap { x } {
  set left [mux_um [$::mux_core xMin]]
  expr {$left + round(($x - $left) / $::mux_site) * $::mux_site}
}

proc row_orient { y } {
  foreach row [$::mux_block getRows] {
    if {abs([mux_um [[$row getBBox] yMin]] - $y) < 0.01} {
      return [$row getOrient]
    }
  }
  error "clock mux group: no row at $y um"
}

proc lock_at { inst x y } {
  $inst setOrient [row_orient $y]
  $inst setLocation [expr {round($x * $::mux_dbu)}] [expr {round($y * $::mux_dbu)}]
  $inst setPlacementStatus LOCKED
}

proc cell_width { inst } {
  mux_um [[$inst getMaster] getWidth]
}

proc mux_cell { stage } {
  set inst [$::mux_block findInst u_clock_mux.u_$stage.u_cell]
  if {$inst eq "NULL"} {
    error "clock mux group: u_clock_mux.u_$stage.u_cell not found"
  }
  return $inst
}

set clock_a_x [pin_centre clk_a]
set clock_b_x [pin_centre clk_b]
set centre [mux_snap [expr {($clock_a_x + $clock_b_x) / 2}]]
set bottom [mux_um [$mux_core yMin]]

# stage row
set x [mux_snap [expr {$clock_a_x - $stage_slot / 2}]]
foreach stage {gate_a gate_b join core_function core_select} {
  set inst [mux_cell $stage]
  lock_at $inst $x $bottom
  $inst setDoNotTouch 1
  set x [expr {$x + $stage_slot}]
}
odb::dbBlockage_create $mux_block [expr {round($x * $mux_dbu)}] [expr {round($bottom * $mux_dbu)}] \
  [expr {round(($x + $lead_slot) * $mux_dbu)}] [expr {round(($bottom + $mux_row) * $mux_dbu)}]
set x [expr {$x + $lead_slot}]
set forward [$mux_block findInst u_clock_out.u_cell]
lock_at $forward $x $bottom
$forward setDoNotTouch 1
set x [expr {$x + [cell_width $forward]}]
# The scan gate stays free until placement, so that scan_clk gets its port buffer.
set scan_gate [mux_cell core_scan]
lock_at $scan_gate $x $bottom

# side cells of each clock
# Sign-off wants a buffer between a clock port and its registers, so the flip-flops
# of each side hang behind one buffer, while the gate and the latch keep the port's edge.
set side_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach port {clk_a clk_b} gate {gate_a gate_b} side {west east} {
  set gate [mux_cell $gate]
  set port_net [$mux_block findNet $port]
  set side_buffer [odb::dbInst_create $mux_block $side_master ${port}_side]
  set side_net [odb::dbNet_create $mux_block ${port}_side_net]
  set latches {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst eq $gate} {
      continue
    }
    if {[string match sg13g2_dllr* [[$inst getMaster] getName]]} {
      lappend latches $inst
    } else {
      $iterm disconnect
      $iterm connect $side_net
    }
  }
  [$side_buffer findITerm A] connect $port_net
  [$side_buffer findITerm X] connect $side_net

  # falling-edge flip-flops (enable and request) first, then the reset synchronizer,
  # then the late copy of the B side's reset
  set inverters {}
  set flops {}
  set pending [list [list $side_net 1]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net rising
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        lappend inverters $inst
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$rising}]]
      } else {
        lappend flops [list [expr {$rising + [string match *late_* [$inst getName]]}] [$inst getName] $inst]
      }
    }
  }
  set flops [lsort -integer -index 0 [lsort -dictionary -index 1 $flops]]
  set flops [lmap item $flops { lindex $item 2 }]
  set expected [dict get {clk_a 4 clk_b 6} $port]
  if {[llength $latches] != 1 || [llength $flops] != $expected} {
    error "clock mux group: $port drives [llength $latches] latches and [llength $flops] flip-flops, expected 1 and $expected"
  }

  # rows above the stages, packed from the centre outwards
  # The fourth row is left to the trunk's root buffer, and the macros beside the
  # group leave room for two flip-flops a side in each row.
  set rows [list [concat $latches $side_buffer $inverters] [lrange $flops 0 1] [lrange $flops 2 3] [lrange $flops 4 5]]
  foreach row_cells $rows row {1 2 3 5} {
    set y [expr {$bottom + $row * $mux_row}]
    set x $centre
    foreach inst $row_cells {
      if {$side eq "west"} {
        set x [expr {$x - [cell_width $inst]}]
        lock_at $inst $x $y
      } else {
        lock_at $inst $x $y
        set x [expr {$x + [cell_width $inst]}]
      }
      if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
  }
}
