# the bank-bit kits: one in a cluster of the bus slave, one in a cluster of the crossing
set spare_kit_content {
  flops {ahb 1 ahb_core 2 ahb_link 2 core 2}
  sg13g2_mux2_1 4
}
set spare_kit_references {
  core {u_cdc.saturation_count[0]$_DFF_PP0_}
  ahb {u_ahb.irq_enable[2]$_DFFE_PP0P_}
  ahb_core {u_cdc.bank_send[0]$_DFF_PP0_}
  ahb_link {u_cdc.bank_request$_DFFE_PN0P_}
}

# first cell up a net that is not a buffer, an inverter or a delay cell, or the port;
# a clock gate is passed on its clock pin
proc spare_net_root { net } {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] ? "port [[lindex [$net getBTerms] 0] getName]" : [$net getName]}]
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return "-"
}

proc spare_flop_source { inst } {
  list [spare_net_root [[$inst findITerm CLK] getNet]] [spare_net_root [[$inst findITerm RESET_B] getNet]]
}

# centres of the two halves of a unit's registers, split along the longer side
proc spare_unit_halves { block unit } {
  set points {}
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend points [$inst getLocation]
    }
  }
  if {[llength $points] < 2} {
    return {}
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set halves {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    lappend halves [list [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 0 }]] / double([llength $part])}] \
      [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 1 }]] / double([llength $part])}]]
  }
  return $halves
}

# Returns pass or fail and the text of the item. A unit's clusters are those nearest
# to the centres of the halves of its registers, where the flow put them.
proc spare_kits { block clusters centres } {
  global spare_kit_content spare_kit_references
  set problems {}

  set domain_of {}
  dict for {domain name} $spare_kit_references {
    # a name read from DEF keeps the escapes of its brackets
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      return [list 0 "reference register $name not found"]
    }
    dict set domain_of [spare_flop_source $inst] $domain
  }

  set unit_of {}
  foreach unit {u_ahb u_cdc} {
    set halves [spare_unit_halves $block $unit]
    if {[llength $halves] != 2} {
      return [list 0 "no registers of $unit"]
    }
    foreach point $halves {
      set nearest ""
      set best 1e30
      dict for {index centre} $centres {
        set distance [expr {abs([lindex $centre 0] - [lindex $point 0]) + abs([lindex $centre 1] - [lindex $point 1])}]
        if {$distance < $best} {
          set best $distance
          set nearest $index
        }
      }
      dict lappend unit_of $nearest $unit
    }
  }

  set kits {}
  dict for {index members} $clusters {
    set found {}
    set kit_cells 0
    foreach inst $members {
      if {![string match spare_*_kit_* [$inst getName]]} {
        continue
      }
      incr kit_cells
      set cell [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $cell]} {
        set source [spare_flop_source $inst]
        dict incr found [expr {[dict exists $domain_of $source] ? [dict get $domain_of $source] : "other"}]
      } elseif {$cell ne "sg13g2_tielo"} {
        dict incr found $cell
      }
    }
    if {$kit_cells == 0} {
      continue
    }
    set flops [dict get $spare_kit_content flops]
    set whole [expr {[dict size $found] == [dict size $flops] + 1}]
    dict for {domain count} $flops {
      if {![dict exists $found $domain] || [dict get $found $domain] != $count} {
        set whole 0
      }
    }
    if {![dict exists $found sg13g2_mux2_1] || [dict get $found sg13g2_mux2_1] != [dict get $spare_kit_content sg13g2_mux2_1]} {
      set whole 0
    }
    set units [expr {[dict exists $unit_of $index] ? [dict get $unit_of $index] : "none"}]
    if {!$whole} {
      lappend problems "cluster $index holds $found"
    }
    lappend kits [list $index $units]
  }

  # exactly two kits, one in a cluster of each unit and neither in both
  set kit_units [lsort [lmap kit $kits { lsort -unique [lindex $kit 1] }]]
  if {$kit_units ne {u_ahb u_cdc}} {
    lappend problems "not one kit in a cluster of u_ahb and one in a cluster of u_cdc"
  }
  set text "[llength $kits] bank-bit kits"
  if {[llength $kits]} {
    append text " in [join [lmap kit $kits { format "cluster %s (%s)" [lindex $kit 0] [join [lindex $kit 1] +] }] { and }]"
  }
  append text ", each to hold flip-flops [dict get $spare_kit_content flops] and 4 mux2_1"
  if {[llength $problems]} {
    append text "; [join $problems {; }]"
  }
  return [list [expr {[llength $problems] == 0}] $text]
}
