read_db $::env(RELEASE_ODB)
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

proc db_name { name } {
  string map {[ \\[ ] \\]} $name
}

proc find_inst { name } {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_iterm { inst_name pin } {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

# root of a clock or reset tree: the first driver that is no buffer
proc tree_root { net } {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set touched [dict create]
proc touch { net } {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# patch table
set ops {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    error "eco: cannot read patch line: $line"
  }
  lappend ops $fields
}
close $patch

set used {}
set rewired {}
set status 0
foreach op $ops {
  lassign $op kind inst_name pin target
  if {[regexp {^spare_[0-9]+_} $inst_name]} {
    if {[lsearch -exact $used $inst_name] < 0} {
      lappend used $inst_name
    }
  } elseif {[lsearch -exact $rewired $inst_name] < 0} {
    lappend rewired $inst_name
  }

  switch $kind {
    flop {
      # a spare flip-flop takes the clock and reset of the register that it joins
      set inst [find_inst $inst_name]
      set reference [find_inst $target]
      foreach tree {CLK RESET_B} {
        set own [tree_root [[$inst findITerm $tree] getNet]]
        set theirs [tree_root [[$reference findITerm $tree] getNet]]
        if {$own ne $theirs} {
          puts "eco: FAIL $inst_name $tree from $own, $target from $theirs"
          set status 1
        } else {
          puts "eco: $inst_name $tree from $own as $target"
        }
      }
    }
    rename {
      set net [[find_iterm $inst_name $pin] getNet]
      $net rename [db_name $target]
      touch $net
    }
    connect {
      # a used spare is logic from here on, so it loses the spare's dont_touch
      set iterm [find_iterm $inst_name $pin]
      [$iterm getInst] setDoNotTouch 0
      touch [$iterm getNet]
      set net [$block findNet [db_name $target]]
      if {$net eq "NULL"} {
        if {![string match eco_* $target]} {
          error "eco: no net $target"
        }
        set net [odb::dbNet_create $block $target]
      }
      foreach touched_net [list [$iterm getNet] $net] {
        if {$touched_net ne "NULL"} {
          $touched_net setDoNotTouch 0
        }
      }
      $iterm disconnect
      $iterm connect $net
      touch $net
    }
    default {
      error "eco: unknown step $kind"
    }
  }
}

# every used spare input is off its tie net and every output is loaded
foreach inst_name $used {
  foreach iterm [[find_inst $inst_name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal] && [string match *_tie_net_* [$net getName]]} {
      puts "eco: FAIL $inst_name/[[$iterm getMTerm] getName] is still tied"
      set status 1
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] < 2} {
      puts "eco: FAIL $inst_name/[[$iterm getMTerm] getName] drives nothing"
      set status 1
    }
  }
}

# the touched nets lose their wiring and are routed again alone
set names [lsort [dict keys $touched]]
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set list [open $eco_dir/routed_nets.txt w]
puts $list [join $names "\n"]
close $list

puts "eco: [llength $used] spares used, [llength $rewired] other cells rewired ([join $rewired {, }]), [llength $names] nets to route"
write_def $eco_dir/edited.def
exit $status
