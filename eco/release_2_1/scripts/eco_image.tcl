set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# used spares and the nets routed again
set used {}
set patch [open $::env(USED_SPARES)]
while {[gets $patch line] >= 0} {
  if {[regexp {^\S+\t(spare_[0-9]+_\S+)\t} $line -> name] && [lsearch -exact $used $name] < 0} {
    lappend used $name
  }
}
close $patch
set nets {}
set stream [open $::env(ROUTED_NETS)]
while {[gets $stream line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend nets [string trim $line]
  }
}
close $stream

set xs {}
set ys {}
foreach name $used {
  set box [[$block findInst $name] getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin [expr {60 * $dbu}]
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set region [list [expr {([lindex $xs 0] - $margin) / double($dbu)}] [expr {([lindex $ys 0] - $margin) / double($dbu)}] \
  [expr {([lindex $xs end] + $margin) / double($dbu)}] [expr {([lindex $ys end] + $margin) / double($dbu)}]]
puts "eco image: [llength $used] spares, [llength $nets] nets, region $region um"
file mkdir [file dirname $::env(IMAGE)]
file delete $::env(IMAGE)

# highlights and display controls are ignored in batch mode, so they run inside the gui
gui::show {
  # used spares in red, the nets routed again in magenta, over faint routing
  foreach name $used {
    gui::highlight_inst $name 4
  }
  foreach name $nets {
    gui::highlight_net $name 6
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      gui::set_display_controls "Layers/[$layer getName]" color "#a0a0a028"
    }
  }
  foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Misc/Instances/Pins Misc/Instances/Blockages} {
    gui::set_display_controls $control visible false
  }
  save_image -area $region -width $::env(IMAGE_WIDTH) $::env(IMAGE)
} false

# save_image only warns when it cannot write, and an old picture would hide that
if {![file exists $::env(IMAGE)]} {
  error "no picture written to $::env(IMAGE)"
}
