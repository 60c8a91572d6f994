# run as: openroad -exit scripts/layout_image.tcl, with IMAGE_DEF and IMAGE set,
# and QT_QPA_PLATFORM=offscreen
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# cells, macros and signal wires; the supply grid and the fillers would hide them
save_image -width 480 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(IMAGE)
