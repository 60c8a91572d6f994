set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
set mode $::env(MODE)
set reach 440.0
set likely_units {u_ahb u_cdc u_canceller u_tracker}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
if {$mode ne "map"} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
  }
}
read_def $::env(ROUTED_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um { value } {
  expr {double($value) / $::dbu}
}
proc result { name ok text } {
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

# delay added by a detour to a spare at distance d behind the weakest common driver
# (DEUTZIA-PCC specification, section Spare cells)
proc detour { d } {
  expr {0.04 + 3.96e-3 * $d}
}

# clusters and their centres
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName]] && ![[$inst getMaster] isFiller]} {
    regexp {^spare_(\d+)_} [$inst getName] -> index
    dict lappend clusters $index $inst
  }
}
if {[dict size $clusters] == 0} {
  puts "spare map: no spare cells in $::env(ROUTED_DEF)"
  exit 1
}
set centres {}
dict for {index members} $clusters {
  set xs {}
  set ys {}
  foreach inst $members {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  dict set centres $index [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

source [file join [file dirname [info script]] spare_reach.tcl]
set reach_map [spare_distances $block [dict values $centres]]
proc nearest { x y } {
  spare_distance_at $::block $::reach_map $x $y
}

proc net_name { iterm } {
  set net [$iterm getNet]
  expr {$net eq "NULL" ? "-" : [$net getName]}
}

# the driver of a net, as instance and cell
proc driver_of { net } {
  if {$net eq "NULL"} {
    return "-"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [expr {[llength [$net getBTerms]] ? "port [[lindex [$net getBTerms] 0] getName]" : "-"}]
  }
  return "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
}

# the root of a reset tree, through its buffers
proc reset_root { net } {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] ? "port [[lindex [$net getBTerms] 0] getName]" : [$net getName]}]
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "-"
}

# the scan flip-flop that a Q net reaches, through buffers and inverter pairs
proc next_in_chain { net } {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [$inst getName]
      }
      if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
  }
  return "-"
}

if {$mode eq "map"} {
  set map [open $::env(SPARE_MAP) w]
  puts $map "cluster,instance,cell,x_um,y_um,orient,inputs,output,clock_leaf,reset_net,scan_from,scan_to"
  set gate_count 0
  set unloaded 0
  set untied {}
  set off_tree {}
  set cells {}
  dict for {index members} $clusters {
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
      set cell [[$inst getMaster] getName]
      dict incr cells $cell
      lassign [$inst getLocation] x y
      set inputs {}
      set output "-"
      set clock_leaf "-"
      set reset "-"
      set scan_from "-"
      set scan_to "-"
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          set output "$pin=[net_name $iterm]"
          continue
        }
        switch -- $pin {
          CLK {
            set clock_leaf "[net_name $iterm] from [driver_of [$iterm getNet]]"
            if {![regexp {sg13g2_buf_} [driver_of [$iterm getNet]]]} {
              lappend off_tree [$inst getName]
            }
          }
          RESET_B {
            set reset "[net_name $iterm] from [reset_root [$iterm getNet]]"
          }
          SCD {
            set scan_from [driver_of [$iterm getNet]]
          }
          SCE {
          }
          default {
            lappend inputs "$pin=[net_name $iterm]"
            if {![string match spare_*_tie_net_* [net_name $iterm]]} {
              lappend untied "[$inst getName]/$pin"
            }
          }
        }
      }
      if {[string match sg13g2_sdf* $cell]} {
        set scan_to [next_in_chain [[$inst findITerm Q] getNet]]
      } elseif {![string match sg13g2_tie* $cell]} {
        incr gate_count
        if {[regexp {=-$} $output]} {
          incr unloaded
        }
      }
      puts $map [join [list $index [$inst getName] $cell [format %.2f [um $x]] [format %.2f [um $y]] [$inst getOrient] \
        [join $inputs " "] $output $clock_leaf $reset $scan_from $scan_to] ,]
    }
  }
  close $map
  set spare_count [tcl::mathop::+ {*}[dict values $cells]]
  puts "spare map: [dict size $clusters] clusters, $spare_count cells, written to $::env(SPARE_MAP)"
  puts "spare map: [lsort -stride 2 -index 0 $cells]"

  # every standard cell within reach of a cluster
  set farthest 0.0
  set farthest_cell ""
  set standard 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} {
      continue
    }
    incr standard
    set box [$inst getBBox]
    set distance [nearest [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_cell [$inst getName]
    }
  }
  result spare-reach [expr {$farthest <= $reach}] \
    [format "every standard cell within %.0f um of a cluster round the macros (limit %.0f), farthest %s" $farthest $reach $farthest_cell]
  result spare-share [expr {$spare_count >= 0.01 * $standard && $spare_count <= 0.02 * $standard}] \
    [format "%d spare cells, %.2f%% of %d standard cells (1 to 2%%)" $spare_count [expr {100.0 * $spare_count / $standard}] $standard]
  if {![info exists ::env(USED_SPARES)]} {
    result spare-inputs [expr {[llength $untied] == 0 && $gate_count > 0 && $unloaded == $gate_count}] \
      "[llength $untied] data inputs off a tie net [lrange $untied 0 3], $unloaded of $gate_count gate outputs unloaded"
  } else {
    # after a metal-only change: exactly the listed spares are untied and loaded
    set listed {}
    set patch [open $::env(USED_SPARES)]
    while {[gets $patch line] >= 0} {
      if {[regexp {^\S+\t(spare_[0-9]+_\S+)\t} $line -> name] && [lsearch -exact $listed $name] < 0} {
        lappend listed $name
      }
    }
    close $patch
    set unlisted {}
    set idle {}
    set used_cells {}
    dict for {index members} $clusters {
      foreach inst $members {
        set name [$inst getName]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $cell]} {
          continue
        }
        set tied 0
        set free 0
        set loaded 0
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
          }
          set pin [[$iterm getMTerm] getName]
          if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            set sinks [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            if {[string match sg13g2_sdf* $cell]} {
              incr sinks -1
            }
            set loaded [expr {$sinks > 0}]
          } elseif {$pin ni {CLK RESET_B SCD SCE}} {
            if {[string match spare_*_tie_net_* [net_name $iterm]]} {
              incr tied
            } else {
              incr free
            }
          }
        }
        set in_use [expr {$free > 0 || $loaded}]
        if {$in_use} {
          dict lappend used_cells $cell $name
        }
        if {[lsearch -exact $listed $name] >= 0} {
          if {$tied > 0 || !$loaded} {
            lappend idle $name
          }
        } elseif {$in_use} {
          lappend unlisted $name
        }
      }
    }
    set missing {}
    foreach name $listed {
      if {[$block findInst $name] eq "NULL"} {
        lappend missing $name
      }
    }
    set used_count [llength [concat {*}[dict values $used_cells]]]
    result spare-used [expr {[llength $unlisted] == 0 && [llength $idle] == 0 && [llength $missing] == 0 && $used_count == [llength $listed]}] \
      "[llength $listed] spares listed, $used_count untied or loaded; in use but not listed [lrange $unlisted 0 3], listed but tied or unloaded [lrange $idle 0 3], not found [lrange $missing 0 3]"

    # reach of each kind of spare that is left, gates by cell and flip-flops by clock and reset
    set kinds {}
    set taken {}
    dict for {index members} $clusters {
      foreach inst $members {
        set name [$inst getName]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $cell]} {
          continue
        }
        if {[string match sg13g2_sdf* $cell]} {
          set clock [reset_root [[$inst findITerm CLK] getNet]]
          set reset [reset_root [[$inst findITerm RESET_B] getNet]]
          set kind "flip-flop on $clock, reset $reset"
        } else {
          set kind $cell
        }
        if {[lsearch -exact $listed $name] >= 0} {
          dict incr taken $kind
          continue
        }
        dict lappend kinds $kind [dict get $centres $index]
      }
    }
    set placed {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set beyond {}
    foreach kind [lsort [dict keys $kinds]] {
      set distances [spare_distances $block [lsort -unique [dict get $kinds $kind]]]
      set farthest 0.0
      set outside 0
      foreach point $placed {
        set distance [spare_distance_at $block $distances {*}$point]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $reach} {
          incr outside
        }
      }
      puts [format "spare left: %-52s %3d left, farthest cell %4.0f um, %5d cells beyond %.0f um" \
        $kind [llength [dict get $kinds $kind]] $farthest $outside $reach]
      # hclk logic lies only round the bus slave and the crossing, so the reach of an
      # hclk spare over every cell says little and is printed, not listed
      if {[string match "flip-flop*" $kind] && ![string match "*u_core_select*" $kind]} {
        continue
      }
      if {$farthest > $reach} {
        lappend beyond $kind
      }
    }
    set gone {}
    foreach kind [lsort [dict keys $taken]] {
      if {![dict exists $kinds $kind]} {
        puts [format "spare left: %-52s   0 left, %d used" $kind [dict get $taken $kind]]
        lappend gone $kind
      }
    }
    puts "spare left: [llength $beyond] kinds beyond $reach um somewhere: [join $beyond {; }]"
    puts "spare left: [llength $gone] kinds all used: [join $gone {; }]"
  }
  result spare-clock-leaves [expr {[llength $off_tree] == 0}] \
    "[llength $off_tree] spare flip-flops not on a clock tree buffer [lrange $off_tree 0 3]"

  source [file join [file dirname [info script]] spare_kits.tcl]
  source [file join [file dirname [info script]] spare_pins.tcl]
  result spare-kits {*}[spare_kits $block $clusters $centres]

  # open spare outputs against other nets' Metal1 and Metal2
  # An output is covered when another net's wire or via pad overlaps its pin, grown
  # along Metal2 by the half length of a via1 pad, where a change would land. One
  # that is not covered must also lie under a Metal2 keep-out, or have a Metal2 track
  # over it that is clear by a pad and the spacing.
  set tech [[ord::get_db] getTech]
  set metal1 [$tech findLayer Metal1]
  set metal2 [$tech findLayer Metal2]
  set landing [expr {round(0.145 * $dbu)}]
  set clearance [expr {[$metal2 getWidth] / 2 + [$metal2 getSpacing]}]
  set halo [expr {$landing + $clearance}]
  set bucket [expr {10 * $dbu}]
  set outputs {}
  set buckets {}
  dict for {index members} $clusters {
    foreach inst $members {
      set cell [[$inst getMaster] getName]
      if {[string match sg13g2_tie* $cell] || [string match sg13g2_sdf* $cell]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
          continue
        }
        set rects [spare_pin_rects $iterm $metal1]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        dict set outputs $name [dict create rects $rects covered "" held {} near {}]
        set xs [concat {*}[lmap rect $rects { list [lindex $rect 0] [lindex $rect 2] }]]
        set ys [concat {*}[lmap rect $rects { list [lindex $rect 1] [lindex $rect 3] }]]
        for {set column [expr {([tcl::mathfunc::min {*}$xs] - $halo) / $bucket}]} {$column <= ([tcl::mathfunc::max {*}$xs] + $halo) / $bucket} {incr column} {
          for {set row [expr {([tcl::mathfunc::min {*}$ys] - $halo) / $bucket}]} {$row <= ([tcl::mathfunc::max {*}$ys] + $halo) / $bucket} {incr row} {
            dict lappend buckets "$column $row" $name
          }
        }
      }
    }
  }

  proc outputs_near { x1 y1 x2 y2 } {
    global buckets bucket
    set found {}
    for {set column [expr {$x1 / $bucket}]} {$column <= $x2 / $bucket} {incr column} {
      for {set row [expr {$y1 / $bucket}]} {$row <= $y2 / $bucket} {incr row} {
        if {[dict exists $buckets "$column $row"]} {
          foreach name [dict get $buckets "$column $row"] {
            dict set found $name 1
          }
        }
      }
    }
    dict keys $found
  }

  proc other_shape { layer x1 y1 x2 y2 owner } {
    global outputs landing halo metal1 metal2
    if {$layer ne $metal1 && $layer ne $metal2} {
      return
    }
    foreach name [outputs_near $x1 $y1 $x2 $y2] {
      foreach rect [dict get $outputs $name rects] {
        lassign $rect px1 py1 px2 py2
        if {$x1 < $px2 && $x2 > $px1 && $y1 < $py2 + $landing && $y2 > $py1 - $landing} {
          dict set outputs $name covered $owner
        }
        if {$layer eq $metal2 && $x1 < $px2 + $halo && $x2 > $px1 - $halo && $y1 < $py2 + $halo && $y2 > $py1 - $halo} {
          dict set outputs $name near [linsert [dict get $outputs $name near] end [list $x1 $y1 $x2 $y2]]
        }
      }
    }
  }

  # signal wiring, then special wiring
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set path_iterator [odb::dbWirePathItr]
  set shapes 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          incr shapes
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set layers [list [$via getBottomLayer] [$via getTopLayer]]
          } else {
            set layers [list [$shape getTechLayer]]
          }
          foreach layer $layers {
            other_shape $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr shapes
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$box getTechLayer]]
        }
        foreach layer $layers {
          other_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
        }
      }
    }
  }

  # keep-outs that hold a whole pin shape
  set keep_outs 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $metal2} {
      continue
    }
    incr keep_outs
    foreach name [outputs_near [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      set rects [dict get $outputs $name rects]
      for {set rect_index 0} {$rect_index < [llength $rects]} {incr rect_index} {
        lassign [lindex $rects $rect_index] px1 py1 px2 py2
        if {$px1 >= [$box xMin] && $px2 <= [$box xMax] && $py1 >= [$box yMin] && $py2 <= [$box yMax]} {
          dict set outputs $name held [linsert [dict get $outputs $name held] end $rect_index]
        }
      }
    }
  }

  set tracks [[$block findTrackGrid $metal2] getGridX]
  set covered {}
  set blocked {}
  set held_count 0
  dict for {name output} $outputs {
    set rects [dict get $output rects]
    if {[dict get $output covered] ne ""} {
      lappend covered "$name under [dict get $output covered]"
      continue
    }
    if {[llength [lsort -unique [dict get $output held]]] == [llength $rects] && [llength $rects]} {
      incr held_count
      continue
    }
    set free 0
    foreach rect $rects {
      lassign $rect px1 py1 px2 py2
      set track_index [expr {max(0, [lsearch -integer -sorted -bisect $tracks $px1])}]
      for {} {$track_index < [llength $tracks] && [lindex $tracks $track_index] <= $px2} {incr track_index} {
        set x [lindex $tracks $track_index]
        if {$x < $px1} {
          continue
        }
        set clear 1
        foreach box [dict get $output near] {
          lassign $box x1 y1 x2 y2
          if {$x1 < $x + $clearance && $x2 > $x - $clearance && $y1 < $py2 + $halo && $y2 > $py1 - $halo} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set free 1
          break
        }
      }
      if {$free} {
        break
      }
    }
    if {!$free} {
      lappend blocked $name
    }
  }
  result spare-output-access [expr {[dict size $outputs] > 0 && [llength $covered] == 0 && [llength $blocked] == 0}] \
    "[dict size $outputs] open spare outputs, $held_count under a Metal2 keep-out ($keep_outs in the layout), [llength $covered] covered by another net [lrange $covered 0 2], [llength $blocked] with neither a keep-out nor a free track [lrange $blocked 0 2]; $shapes shapes read"
} else {
  # setup slack of the likeliest units' registers against the detour to their nearest cluster
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(ROUTED_SPEF)
  set checked 0
  set untimed 0
  set unresolved {}
  set short {}
  set tightest ""
  set tightest_margin 1e9
  foreach unit $likely_units {
    foreach inst [$block getInsts] {
      if {![string match "$unit.*" [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/D"]
      if {$pin eq ""} {
        lappend unresolved [$inst getName]
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
        incr untimed
        continue
      }
      set box [$inst getBBox]
      set distance [nearest [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set needed [detour $distance]
      incr checked
      if {$slack - $needed < $tightest_margin} {
        set tightest_margin [expr {$slack - $needed}]
        set tightest [format "%s (slack %.3f ns, %.0f um, detour %.3f ns)" [$inst getName] $slack $distance $needed]
      }
      if {$slack < $needed} {
        lappend short [$inst getName]
      }
    }
  }
  result spare-margin-$mode [expr {$checked > 0 && [llength $short] == 0 && [llength $unresolved] == 0}] \
    "$checked registers of $likely_units at slow ($untimed untimed, [llength $unresolved] not found [lrange $unresolved 0 2]), [llength $short] with less slack than the detour [lrange $short 0 2]; tightest $tightest"
}

if {$failures} {
  puts "spare map: $failures checks failed"
  exit 1
}
puts "spare map: all checks passed"
