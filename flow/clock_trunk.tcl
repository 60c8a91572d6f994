global block dbu trunk_cell trunk_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc to_um { value } {
  expr {double($value) / $::dbu}
}

proc to_dbu { value } {
  expr {round($value * $::dbu)}
}

# floorplan by query
set south {}
set north {}
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_1P_2048x64* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set edges [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    if {[$box yMin] < $core_middle} {
      lappend south $edges
    } else {
      lappend north $edges
    }
  }
}
set south [lsort -real -index 0 $south]
set north [lsort -real -index 0 $north]
set channel_bottom [tcl::mathfunc::max {*}[lmap box $south { lindex $box 3 }]]
set channel_top [tcl::mathfunc::min {*}[lmap box $north { lindex $box 1 }]]
set channel_height [expr {$channel_top - $channel_bottom}]
set channel_centre [expr {($channel_bottom + $channel_top) / 2}]
set gap_x [expr {([lindex $south 1 2] + [lindex $south 2 0]) / 2}]
set columns [lmap box $south { expr {([lindex $box 0] + [lindex $box 2]) / 2} }]
set core_bottom [to_um [$core yMin]]
set halo 10.0

# clock root and its sinks
# The buffer of the forwarded clock stays on the root net.
set root_inst [$block findInst u_clock_mux.u_core_select.u_cell]
set root_net [[$root_inst findITerm Y] getNet]
set forward [$block findInst u_clock_out.u_cell]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $forward} {
    lappend sinks $iterm
  }
}

# lead buffer slot
# The mux cells were locked above the clock pins at the floorplan, with a blockage
# beside the last stage that keeps the slot of the trunk's lead buffer free.
set root_box [$root_inst getBBox]
set lead_slot ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= [$root_box xMax] && [$box xMin] - [$root_box xMax] < [to_dbu 3.0] && [$box yMin] == [$root_box yMin]} {
    set lead_slot $blockage
  }
}
if {$lead_slot eq ""} {
  error "clock trunk: no lead buffer slot beside [$root_inst getName]"
}
set lead_x [to_um [[$lead_slot getBBox] xMin]]
set lead_y [to_um [[$lead_slot getBBox] yMin]]
set lead_end [[$lead_slot getBBox] xMax]
odb::dbBlockage_destroy $lead_slot
set mux_x $lead_x
set mux_y [expr {$lead_y + 4 * 3.78}]

# trunk points
# The trunk climbs the gap to the channel centre, splits west and east along the
# channel to the seams between the queue columns, and ends at a tap in each quarter
# of the channel, above each queue column. Every way from the root to a tap is the
# same length.
set west_x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set east_x [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]
set tap_rows [list [expr {$channel_bottom + $channel_height / 4}] [expr {$channel_top - $channel_height / 4}]]
set trunk_cell [$db findMaster sg13g2_buf_16]

proc trunk_buffer { name x y input {master ""} } {
  if {$master eq ""} {
    set master $::trunk_cell
  }
  set buffer [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {[to_dbu $x] - $width / 2}] [to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $net setSigType CLOCK
  lappend ::trunk_cells $buffer
  return $net
}

proc sink_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [to_um $x] [to_um $y]
}

proc nearest_tap { point taps } {
  set best ""
  foreach tap $taps {
    set distance [expr {abs([lindex $point 0] - [lindex $tap 1]) + abs([lindex $point 1] - [lindex $tap 2])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $tap 0]]
    }
  }
  lindex $best 1
}

# Taps that would drive only a few sinks are left out, and their sinks go to the
# nearest other tap, so that every tree below a tap is of a similar depth.
set least_sinks 32
set taps {}
foreach column $columns side {west west east east} index {0 1 2 3} {
  foreach row $tap_rows half {south north} {
    lappend taps [list clock_tap_${index}_$half $column $row $side]
  }
}
set counts {}
foreach iterm $sinks {
  dict incr counts [nearest_tap [sink_point $iterm] $taps]
}
set taps [lmap tap $taps {
  expr {[dict exists $counts [lindex $tap 0]] && [dict get $counts [lindex $tap 0]] >= $least_sinks ? $tap : [continue]}
}]

# The mux's last NAND2 drives only two buf_2 inputs, as light a load as its
# other stages see, so that its rise and fall delays still cancel along the mux.
set trunk_cells {}
set lead_net [trunk_buffer clock_trunk_lead $lead_x $lead_y $root_net [$db findMaster sg13g2_buf_2]]
set lead [$block findInst clock_trunk_lead]
$lead setLocation [to_dbu $lead_x] [to_dbu $lead_y]
$lead setOrient [[$block findInst u_clock_out.u_cell] getOrient]
$lead setPlacementStatus LOCKED
# The rest of the slot stays blocked until the mux balance on the routed block, so
# that no repair cell takes the room that a larger lead buffer needs.
set lead_box [$lead getBBox]
odb::dbBlockage_create $block [$lead_box xMax] [$lead_box yMin] $lead_end [$lead_box yMax]
set root_buffer_net [trunk_buffer clock_trunk_root $mux_x $mux_y $lead_net]
set gap_net [trunk_buffer clock_trunk_gap $gap_x [expr {$channel_bottom + $halo + 4.0}] $root_buffer_net]
set centre_net [trunk_buffer clock_trunk_centre $gap_x $channel_centre $gap_net]
set side_nets [dict create \
  west [trunk_buffer clock_trunk_west $west_x $channel_centre $centre_net] \
  east [trunk_buffer clock_trunk_east $east_x $channel_centre $centre_net]]
set tap_nets {}
foreach tap $taps {
  lassign $tap name x y side
  dict set tap_nets $name [trunk_buffer $name $x $y [dict get $side_nets $side]]
}

# Forwarded clock
# Its buffer stays beside the root, so that the last gate of the mux sees a light
# load, and its wire to the West port follows the trunk with a repeater beside each
# trunk buffer on the way.
set forward_net [[$forward findITerm X] getNet]
set input_net [odb::dbNet_create $block clock_forward_net_0]
$input_net setSigType CLOCK
$forward setDoNotTouch 0
[$forward findITerm X] disconnect
[$forward findITerm X] connect $input_net
$forward setDoNotTouch 1
set repeater_cell [$db findMaster sg13g2_buf_8]
set repeater_points [list [list $gap_x [expr {$channel_bottom + $halo + 4.0}]] \
  [list $gap_x $channel_centre] [list $west_x $channel_centre]]
foreach point $repeater_points index {1 2 3} {
  set repeater [odb::dbInst_create $block $repeater_cell clock_forward_$index]
  $repeater setLocation [to_dbu [expr {[lindex $point 0] + 8.0}]] [to_dbu [lindex $point 1]]
  $repeater setPlacementStatus PLACED
  [$repeater findITerm A] connect $input_net
  if {$index == [llength $repeater_points]} {
    [$repeater findITerm X] connect $forward_net
  } else {
    set input_net [odb::dbNet_create $block clock_forward_net_$index]
    $input_net setSigType CLOCK
    [$repeater findITerm X] connect $input_net
  }
}

# sinks to the nearest tap
set loads {}
foreach iterm $sinks {
  set net [dict get $tap_nets [nearest_tap [sink_point $iterm] $taps]]
  $iterm disconnect
  $iterm connect $net
  dict incr loads [$net getName]
}
dict for {name count} $loads {
  puts "clock trunk: $name drives $count sinks"
}

# The trunk above the taps is kept as built. The taps take delay buffers once the
# trees below them are built.
foreach inst $trunk_cells {
  if {![string match clock_tap_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [concat $root_buffer_net $gap_net $centre_net [dict values $side_nets]] {
  $net setDoNotTouch 1
}
global_connect

# Trees behind the clock gates
# They are built first, so that the trees below the taps see the delay behind each
# gate and balance the gated registers with the others. A tree built on a tap and a
# gate in one run leaves the gated registers up to a nanosecond late.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets

# the flow's run builds the trees below the taps and on the AHB clock
set tree_nets [lmap net [dict values $tap_nets] { $net getName }]
lappend tree_nets [[[[$block findInst u_clock_mux.u_ahb_select.u_cell] findITerm X] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
