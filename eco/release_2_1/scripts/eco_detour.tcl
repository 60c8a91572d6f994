set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_def $::env(ROUTED_DEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(ROUTED_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bound of the specification (section Spare cells), d in um
proc bound { d } {
  expr {0.04 + 3.96e-3 * $d}
}

proc centre { inst } {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc arrival { pin } {
  set value [get_property [get_pins $pin] arrival_max_rise]
  set fall [get_property [get_pins $pin] arrival_max_fall]
  if {$value eq "" || ($fall ne "" && $fall > $value)} {
    set value $fall
  }
  return $value
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set used {}
set rewired {}
set patch [open $::env(USED_SPARES)]
while {[gets $patch line] >= 0} {
  if {[regexp {^connect\t(\S+)\t(\S+)\t} $line -> name pin] && ![string match spare_* $name]} {
    lappend rewired $name/$pin
  }
  if {[regexp {^\S+\t(spare_[0-9]+_\S+)\t} $line -> name] && [lsearch -exact $used $name] < 0} {
    lappend used $name
  }
}
close $patch

# the old pins that the change rewires, timed alike on either layout
foreach pin $rewired {
  puts [format "eco detour: setup slack at %-16s %.3f ns" $pin [get_property [get_pins $pin] slack_max]]
}
if {[info exists ::env(REWIRED_ONLY)]} {
  exit 0
}

# The detour of a spare gate is the time from its inputs' drivers to its farthest
# load; that of a flip-flop, from its clock pin to its farthest load. Distance is
# the longest straight Manhattan distance from the spare to a cell on its nets.
puts [format "%-26s %-18s %8s %10s %10s %10s %10s" spare cell d_um detour_ns bound_ns margin_ns slack_ns]
set worst 1e9
foreach name $used {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  set cell [[$inst getMaster] getName]
  set flop [string match sg13g2_sdf* $cell]
  set distance 0.0
  set start ""
  set output ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || $pin in {RESET_B SCE SCD VDD VSS}} {
      continue
    }
    if {$pin eq "CLK"} {
      set start [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [[$other getMTerm] getName] eq "SCD"} {
        continue
      }
      lassign [centre [$other getInst]] ox oy
      set distance [expr {max($distance, abs($ox - $x) + abs($oy - $y))}]
    }
    if {[$iterm isOutputSignal]} {
      set output $net
    } elseif {!$flop} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set time [arrival [pin_name $driver]]
        if {$time ne "" && ($start eq "" || $time > $start)} {
          set start $time
        }
      }
    }
  }
  set end ""
  foreach load [$output getITerms] {
    if {[$load getInst] eq $inst || [[$load getMTerm] getName] eq "SCD"} {
      continue
    }
    set time [arrival [pin_name $load]]
    if {$time ne "" && ($end eq "" || $time > $end)} {
      set end $time
    }
  }
  if {$start eq "" || $end eq ""} {
    puts "eco detour: $name is not timed"
    exit 1
  }
  set detour [expr {$end - $start}]
  set margin [expr {[bound $distance] - $detour}]
  set worst [expr {min($worst, $margin)}]

  # setup slack of the worst path through the spare (into D for a flip-flop)
  set through [expr {$flop ? "$name/D" : [pin_name [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]]}]
  set slack [get_property [get_pins $through] slack_max]
  if {$flop} {
    foreach pin [list $name/Q] {
      set slack [expr {min($slack, [get_property [get_pins $pin] slack_max])}]
    }
  }
  puts [format "%-26s %-18s %8.0f %10.3f %10.3f %10.3f %10.3f" $name $cell $distance $detour [bound $distance] $margin $slack]
}
puts [format "eco detour: %d spares at slow in %s, smallest margin to Delta(d) %.3f ns" [llength $used] $::env(MODE) $worst]
