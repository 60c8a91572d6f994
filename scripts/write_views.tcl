# hand-off views of the routed block, one corner or one mode in each session,
# so that no other corner's delays reach a timing model
set corner $::env(CORNER)
set views $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner_names {
  slow {slow_1p08V_125C slow_1p08V_125C 1.12}
  typ {typ_1p20V_25C typ_1p20V_25C 1.00}
  fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
lassign [dict get $corner_names $corner] cell_corner macro_corner rc_factor
set spef $views/deutzia_pcc.$corner.spef

# parasitics, extracted by OpenROAD from the routed DEF
# The router's own extraction gave half of sign-off's resistance on the clock trunk
# nets, and fast hold 23 ps better than sign-off's, and it has no adjust_rc. The kit
# has nominal rules only, so the slow and fast files get the capacitance scaled as
# sign-off scales it for max and min RC, and their first line says so.
if {[info exists ::env(VIEW_PARASITICS)]} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
  read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
  read_def $::env(ROUTED_DEF)
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $rc_factor -gndc_factor $rc_factor
  write_spef $views/extracted.spef
  set extracted [open $views/extracted.spef]
  set marked [open $spef w]
  puts $marked "// estimate: capacitance of the nominal rules ([file tail $platform/rcx_patterns.rules]) times $rc_factor, resistance as extracted"
  fcopy $extracted $marked
  close $extracted
  close $marked
  file delete $views/extracted.spef
  exit
}

# libraries, as sign-off reads them
# The platform has its own copies of the cells and the 1P macros. The kit alone has
# the 2P macros.
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_$macro_corner.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$macro_corner.lib
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_spef $spef

# constraints of one mode, written flat
# Each exception gets the comment that stands above it in the constraints. The port
# delays refer to registers picked at the typical corner, where sign-off picks them
# at each corner.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  source scripts/sdc_view.tcl
  sdc_view::read_watched constraints/$mode.sdc
  write_sdc $views/$mode.written.sdc
  sdc_view::annotate $views/$mode.written.sdc $views/deutzia_pcc.$mode.sdc
  file delete $views/$mode.written.sdc
  exit
}

# timing model of mode A
set ::undriven_clock_ports 1
read_sdc constraints/func_A.sdc
write_timing_model -library_name deutzia_pcc_$corner $views/deutzia_pcc.$corner.lib

if {$corner ne "typ"} {
  exit
}

# abstract
# It blocks every layer that holds metal over the whole die. On TopMetal1 that metal
# is the supply straps, which are the pins, so that blockage is taken out again.
set block [ord::get_db_block]
set top_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [string match TopMetal* [[$box getTechLayer] getName]]} {
        dict incr top_shapes "[$net getName] [[$box getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [string match TopMetal* [[$shape getTechLayer] getName]]} {
        dict incr top_shapes "[$net getName] [[$shape getTechLayer] getName]"
      }
    }
  }
}
if {[lsort [dict keys $top_shapes]] ne {{VDD TopMetal1} {VSS TopMetal1}}} {
  error "metal on the top layers other than the supply straps: $top_shapes"
}
write_abstract_lef -bloat_occupied_layers $views/abstract.lef
set abstract [open $views/abstract.lef]
set lef [open $views/deutzia_pcc.lef w]
set obstruction ""
while {[gets $abstract line] >= 0} {
  if {[regexp {^\s+LAYER (\S+) ;} $line -> layer] && $obstruction ne ""} {
    set obstruction $layer
  } elseif {[regexp {^\s+OBS\s*$} $line]} {
    set obstruction OBS
  } elseif {[regexp {^\s+END\s*$} $line]} {
    set obstruction ""
  }
  if {$obstruction ne "TopMetal1"} {
    puts $lef $line
  }
}
close $abstract
close $lef
file delete $views/abstract.lef

# netlist, without the cells that have no signal pin
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      set term
    }]
    if {![llength $signals]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/deutzia_pcc.v
