set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares [$inst getName]
  }
}
if {[llength $spares] == 0} {
  error "$::env(IMAGE_DEF) holds no spare cell"
}
puts "spare image: [llength $spares] spare cells"
file mkdir [file dirname $::env(IMAGE)]
file delete $::env(IMAGE)

# highlights and display controls are ignored in batch mode, so they run inside the gui
gui::show {
  # spares in red over faint routing and bare cell outlines
  foreach name $spares {
    gui::highlight_inst $name 4
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      gui::set_display_controls "Layers/[$layer getName]" color "#a0a0a028"
    }
  }
  foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Misc/Instances/Pins Misc/Instances/Blockages} {
    gui::set_display_controls $control visible false
  }
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
} false

# save_image only warns when it cannot write, and an old picture would hide that
if {![file exists $::env(IMAGE)]} {
  error "no picture written to $::env(IMAGE)"
}
