# tclsh scripts/check_lef_view.tcl VIEW.lef TECH.lef ROUTED.def
lassign $argv view_lef tech_lef routed_def
set problems {}

proc problem {text} {
  lappend ::problems $text
}

proc same {numbers others} {
  foreach a $numbers b $others {
    if {abs($a - $b) > 1e-6} {
      return 0
    }
  }
  return 1
}

proc file_lines {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# layer directions
set direction {}
foreach line [file_lines $tech_lef] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set current $layer
  } elseif {[regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> way] && [info exists current]} {
    dict set direction $current $way
  }
}

# abstract
# {name {use USE shapes {{layer x1 y1 x2 y2} ...}}}, and the blockages
set pins {}
set obstructions {}
set size {}
set section ""
foreach line [file_lines $view_lef] {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
    set section pin
    dict set pins $pin {use SIGNAL shapes {}}
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "pin" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
    dict set pins $pin use $use
  } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set shape_layer $layer
  } elseif {$section ne "" && [regexp {^\s*(RECT|POLYGON)\s+(.*?)\s*;} $line -> kind numbers]} {
    set xs [lmap {x y} $numbers { set x }]
    set ys [lmap {x y} $numbers { set y }]
    set box [list $shape_layer [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    if {$section eq "pin"} {
      dict with pins $pin { lappend shapes $box }
    } else {
      lappend obstructions $box
    }
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $section eq "pin" && $name eq $pin} {
    set section ""
  } elseif {[regexp {^\s*END\s*$} $line] && $section eq "obs"} {
    set section ""
  }
}

# placed pins of the routed layout: layer and box of each signal pin
proc turn {orient x y} {
  switch -- $orient {
    N { list $x $y }
    S { list [expr {-$x}] [expr {-$y}] }
    E { list [expr {-$y}] $x }
    W { list $y [expr {-$x}] }
    FN { list [expr {-$x}] $y }
    FS { list $x [expr {-$y}] }
    FE { list $y $x }
    FW { list [expr {-$y}] [expr {-$x}] }
  }
}
set def_pins {}
set die {}
set channel [open $routed_def]
set in_pins 0
set entry ""
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
  } elseif {[regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> x1 y1 x2 y2]} {
    set die [list [expr {($x2 - $x1) / double($units)}] [expr {($y2 - $y1) / double($units)}]]
  } elseif {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {$in_pins} {
    append entry " " [string trim $line]
    if {[string index $entry end] eq ";"} {
      if {[regexp {^\s*- (\S+) .*\+ USE (\S+)} $entry -> name use] && $use ni {POWER GROUND}} {
        regexp {\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $entry -> layer a b c d
        regexp {\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)} $entry -> x y orient
        set corners [lmap {u v} [list $a $b $c $d] { turn $orient $u $v }]
        set xs [lmap point $corners { expr {($x + [lindex $point 0]) / double($units)} }]
        set ys [lmap point $corners { expr {($y + [lindex $point 1]) / double($units)} }]
        dict set def_pins $name [list $layer [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
          [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
      }
      set entry ""
    }
  }
}
close $channel

lassign $size width height
lassign $die die_width die_height
if {![llength $size] || $width != $die_width || $height != $die_height} {
  problem "SIZE {$size} differs from the routed die {$die}"
}

# signal pins on the edge and layer of the routed layout
set signals [lsort [dict keys [dict filter $pins script {name pin} { expr {[dict get $pin use] ni {POWER GROUND}} }]]]
foreach name [lsort [dict keys $def_pins]] {
  if {$name ni $signals} {
    problem "pin $name of the routed layout is missing"
  }
}
foreach name $signals {
  if {![dict exists $def_pins $name]} {
    problem "pin $name is not a pin of the routed layout"
    continue
  }
  set placed [dict get $def_pins $name]
  set shapes [dict get $pins $name shapes]
  if {[llength $shapes] != 1} {
    problem "pin $name has [llength $shapes] shapes, the routed layout one"
    continue
  }
  lassign [lindex $shapes 0] layer x1 y1 x2 y2
  if {$layer ne [lindex $placed 0] || ![same [lrange $placed 1 end] [list $x1 $y1 $x2 $y2]]} {
    problem "pin $name is $layer ($x1 $y1 $x2 $y2), in the routed layout [lindex $placed 0] ([lrange $placed 1 end])"
  }
  set edge [expr {$x1 == 0 ? "west" : $x2 == $width ? "east" : $y1 == 0 ? "south" : $y2 == $height ? "north" : ""}]
  if {$edge eq ""} {
    problem "pin $name does not reach the die's edge ($x1 $y1 $x2 $y2)"
    continue
  }
  set across [expr {$edge in {west east} ? "HORIZONTAL" : "VERTICAL"}]
  if {![dict exists $direction $layer] || [dict get $direction $layer] ne $across} {
    problem "pin $name on the $edge edge is on $layer, which does not run $across"
  }
}

# supply pins on TopMetal1 alone
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $name] || [dict get $pins $name use] ne $use} {
    problem "supply pin $name with USE $use is missing"
    continue
  }
  set shapes [dict get $pins $name shapes]
  set layers [lsort -unique [lmap box $shapes { lindex $box 0 }]]
  if {$layers ne "TopMetal1"} {
    problem "supply pin $name is on [expr {[llength $layers] ? $layers : {no layer}}], not on TopMetal1 alone"
  }
}

# blockages on Metal1 to Metal5 and nowhere else
set blocked [lsort -unique [lmap box $obstructions { lindex $box 0 }]]
if {$blocked ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
  problem "blockages are on {$blocked}, not on Metal1 to Metal5"
}

# nothing on TopMetal2, and every shape inside the die
set all_shapes $obstructions
dict for {name pin} $pins {
  lappend all_shapes {*}[dict get $pin shapes]
}
foreach box $all_shapes {
  lassign $box layer x1 y1 x2 y2
  if {$layer in {TopVia2 TopMetal2}} {
    problem "a shape on $layer ($x1 $y1 $x2 $y2)"
  }
  if {$x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height} {
    problem "a shape on $layer outside the die ($x1 $y1 $x2 $y2)"
  }
}

puts "lef view: [llength $signals] signal pins, [llength $obstructions] blockages on {$blocked}, die $width x $height"
if {[llength $problems]} {
  puts [join [lrange $problems 0 49] \n]
  if {[llength $problems] > 50} {
    puts "and [expr {[llength $problems] - 50}] more"
  }
  puts "lef view: FAIL, [llength $problems] problems"
  exit 1
}
puts "lef view: pass"
