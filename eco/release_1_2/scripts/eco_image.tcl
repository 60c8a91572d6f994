set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# added cells
# the names are split, not read as tcl lists, so the DEF escapes (\[ \]) stay intact
set added {}
set xs {}
set ys {}
set stream [open $::env(ECO_CELLS)]
while {[gets $stream line] >= 0} {
  set fields [split [string trim $line]]
  if {[lindex $fields 0] ne "added"} {
    continue
  }
  set name [lindex $fields 1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "added cell $name is not in $::env(IMAGE_DEF)"
  }
  lappend added $name
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
close $stream
if {[llength $added] == 0} {
  error "$::env(ECO_CELLS) lists no added cell"
}

# region around the added cells
set dbu [$block getDbUnitsPerMicron]
set margin [expr {40 * $dbu}]
set die [$block getDieArea]
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set region [list \
  [expr {max([lindex $xs 0] - $margin, [$die xMin]) / double($dbu)}] \
  [expr {max([lindex $ys 0] - $margin, [$die yMin]) / double($dbu)}] \
  [expr {min([lindex $xs end] + $margin, [$die xMax]) / double($dbu)}] \
  [expr {min([lindex $ys end] + $margin, [$die yMax]) / double($dbu)}]]
puts "eco region (um): $region, [llength $added] added cells"

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}]
set images [list $::env(IMAGE)]
if {[info exists ::env(DIE_IMAGE)]} {
  lappend images $::env(DIE_IMAGE)
}
foreach image $images {
  file mkdir [file dirname $image]
  file delete $image
}

# highlights and display controls are ignored in batch mode, so they run inside the gui
gui::show {
  # red for added cells, cyan for leaf buffers
  foreach name $added {
    gui::highlight_inst $name [expr {[string match eco_leaf_* $name] ? 2 : 4}]
  }

  # faint routing and bare cell outlines
  # the colour is #rrggbbaa, a grey at about 15 % opacity
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      gui::set_display_controls "Layers/[$layer getName]" color "#a0a0a028"
    }
  }
  foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Misc/Instances/Pins Misc/Instances/Blockages} {
    gui::set_display_controls $control visible false
  }

  save_image -area $region -width $width [lindex $images 0]
  if {[llength $images] > 1} {
    save_image -width $width [lindex $images 1]
  }
} false

# save_image only warns when it cannot write, and an old picture would hide that
foreach image $images {
  if {![file exists $image]} {
    error "no picture written to $image"
  }
}
