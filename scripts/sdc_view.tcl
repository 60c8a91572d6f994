# reading a written SDC back, and the reasons for its exceptions
namespace eval sdc_view {
  variable exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups
    set_disable_timing set_case_analysis set_logic_zero set_logic_one set_logic_dc set_sense set_clock_sense
    set_data_check}
  variable clocks {create_clock create_generated_clock}
  variable valued {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through
    -name -source -master_clock -divide_by -multiply_by -edges -edge_shift -duty_cycle -period -waveform
    -group -comment -from_pin -to_pin -pin -clock -stop_propagation}
  variable calls {}
  variable sdc_file ""

  # {line text} of each command in a file, comments left out
  proc commands {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set found {}
    set text ""
    set number 0
    foreach line $lines {
      incr number
      if {$text eq ""} {
        if {[regexp {^\s*(#|$)} $line]} continue
        set first $number
      }
      append text $line \n
      if {[info complete $text] && ![regexp {(^|[^\\])(\\\\)*\\$} $line]} {
        lappend found [list $first [string trim $text]]
        set text ""
      }
    }
    if {$text ne ""} {
      error "$file: command from line $first is not complete"
    }
    return $found
  }

  # The words of one command, with object queries replaced by the names they give. Only
  # literal words and the queries of the written SDC are read, so a variable, an expr or
  # any other Tcl fails here.
  proc words {text} {
    variable reader
    if {![info exists reader]} {
      set reader [interp create -safe]
      foreach command [$reader eval {info commands}] {
        $reader hide $command
      }
      foreach query {get_clocks get_ports get_pins get_cells get_nets get_lib_cells get_lib_pins} {
        interp alias $reader $query {} ::sdc_view::query
      }
      foreach query {all_inputs all_outputs all_clocks all_registers} {
        interp alias $reader $query {} ::sdc_view::query $query
      }
      interp alias $reader list {} list
      interp alias $reader record_words {} list
    }
    $reader eval "record_words $text"
  }

  proc query {args} {
    set names {}
    foreach word $args {
      if {[string index $word 0] ne "-"} {
        lappend names {*}$word
      }
    }
    return $names
  }

  # flags, options with their sorted values, and sorted plain words of a command
  proc shape {words} {
    variable valued
    set flags {}
    set options {}
    set plain {}
    for {set at 1} {$at < [llength $words]} {incr at} {
      set word [lindex $words $at]
      if {[regexp {^-[a-z_]+$} $word]} {
        if {$word in $valued} {
          incr at
          dict lappend options $word {*}[names [lindex $words $at]]
        } else {
          lappend flags $word
        }
      } else {
        lappend plain {*}[names $word]
      }
    }
    dict for {option values} $options {
      dict set options $option [lsort -unique $values]
    }
    list [lindex $words 0] [lsort $flags] $options [lsort -unique $plain]
  }

  # a word as a flat list of names, numbers in one form
  proc names {word} {
    set found {}
    foreach item [concat {*}$word] {
      if {[string is double -strict $item]} {
        set item [format %.6g $item]
      }
      lappend found $item
    }
    return $found
  }

  proc is_exception {words} {
    variable exceptions
    variable clocks
    set name [lindex $words 0]
    if {$name in $exceptions} {
      return 1
    }
    # a clock created on an inner pin counts as one too
    if {$name in $clocks} {
      lassign [shape $words] name flags options plain
      foreach object $plain {
        if {[string first / $object] >= 0} {
          return 1
        }
      }
    }
    return 0
  }

  # The comment block that governs a line: the nearest comments above it, with no
  # blank line between them and the line.
  proc reason {file line} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set block {}
    for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
      set text [string trim [lindex $lines $at]]
      if {[string index $text 0] eq "#"} {
        set block [linsert $block 0 $text]
      } elseif {[llength $block] || $text eq ""} {
        break
      }
    }
    return $block
  }

  # Reads the constraints with every exception command watched, so that each call is
  # kept with the comment above it in the constraint file that made it.
  proc read_watched {file} {
    variable exceptions
    variable clocks
    variable sdc_file $file
    foreach command [concat $exceptions $clocks] {
      if {[info commands ::$command] eq ""} continue
      rename ::$command ::sdc_view::real_$command
      proc ::$command {args} "::sdc_view::watched $command \$args"
    }
    read_sdc $file
  }

  proc watched {command arguments} {
    variable calls
    variable sdc_file
    set caller [info frame -2]
    if {[dict get $caller type] eq "source"} {
      set reason [reason [dict get $caller file] [dict get $caller line]]
    } else {
      # read_sdc runs the file's commands one by one, so the line is found by its text
      set reason {}
      set lines [split [string trim [dict get $caller cmd]] \n]
      set number 0
      set channel [open $sdc_file]
      foreach text [split [read $channel] \n] {
        incr number
        if {[string trim $text] eq [string trim [lindex $lines 0]]} {
          set found [reason $sdc_file $number]
          if {[llength $reason] && $found ne $reason} {
            close $channel
            error "$command in $sdc_file: the text '[lindex $lines 0]' stands under different comments"
          }
          set reason $found
        }
      }
      close $channel
    }
    set result [uplevel 1 [list ::sdc_view::real_$command {*}$arguments]]
    lappend calls [list [shape [concat $command [lmap word $arguments { object_names $word }]]] $reason]
    return $result
  }

  # timer objects as their names
  proc object_names {word} {
    if {[llength $word] && [lsearch -not -regexp $word {^_[0-9a-f]+_p_[A-Za-z_]+$}] < 0} {
      return [lmap object $word { get_full_name $object }]
    }
    return $word
  }

  # Writes a copy of a written SDC with the reasons of its exceptions above them. An
  # exception that no watched call explains stops the copy.
  proc annotate {written annotated} {
    variable calls
    set above {}
    set unknown {}
    foreach command [commands $written] {
      lassign $command line text
      set words [words $text]
      if {![is_exception $words]} continue
      lassign [shape $words] name flags options plain
      set reasons {}
      set reached_plain {}
      set reached_options {}
      foreach call $calls {
        lassign $call call_shape reason
        lassign $call_shape call_name call_flags call_options call_plain
        if {$call_name ne $name || $call_flags ne $flags || ![within $call_plain $plain] || ![llength $reason]} continue
        set covered 1
        dict for {option values} $call_options {
          if {![dict exists $options $option] || ![within $values [dict get $options $option]]} {
            set covered 0
          }
        }
        if {!$covered} continue
        if {$reason ni $reasons} {
          lappend reasons $reason
        }
        lappend reached_plain {*}$call_plain
        dict for {option values} $call_options {
          dict lappend reached_options $option {*}$values
        }
      }

      # the calls with a reason must reach every object of the written line
      set whole [within $plain $reached_plain]
      dict for {option values} $options {
        if {![dict exists $reached_options $option] || ![within $values [dict get $reached_options $option]]} {
          set whole 0
        }
      }
      if {![llength $reasons] || !$whole} {
        lappend unknown "line $line: [lindex [split $text \n] 0]"
        continue
      }
      dict set above $line [join [concat {*}$reasons] \n]
    }
    if {[llength $unknown]} {
      error "exceptions without a known reason in $written:\n[join $unknown \n]"
    }
    set channel [open $written]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set out [open $annotated w]
    set number 0
    foreach text $lines {
      incr number
      if {[dict exists $above $number]} {
        puts $out [dict get $above $number]
      }
      puts $out $text
    }
    close $out
  }

  proc within {part whole} {
    foreach item $part {
      if {$item ni $whole} {
        return 0
      }
    }
    return 1
  }
}
