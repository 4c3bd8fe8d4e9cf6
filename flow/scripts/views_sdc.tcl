# Constraints of one mode at one corner that stand alone: plain commands, port budgets counted from the clock ports
set design culcairn_scu
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set database $::env(VIEWS_DB)
set spef $::env(VIEWS_SPEF)
set views $::env(VIEWS_DIR)
set sdc [file normalize $::env(VIEWS_SDC)]
source [file dirname [info script]]/views_load.tcl

# Object queries, each kept with the words that made it
set queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers} {
  rename ::$command ::views_$command
  proc ::$command {args} "
    set found \[uplevel 1 \[linsert \$args 0 ::views_$command\]\]
    dict set ::queries \$found \[list $command {*}\$args\]
    return \$found
  "
}

# Constraint commands, each kept with its arguments and its line in the project's file
set commands {}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
                 set_propagated_clock set_clock_groups set_case_analysis set_driving_cell set_load set_input_transition
                 set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
                 set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
                 set_logic_zero set_logic_one set_ideal_network set_sense} {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::views_$command
  proc ::$command {args} "
    set caller \[info frame -1\]
    set line 0
    if {\[dict exists \$caller file\] && \[file normalize \[dict get \$caller file\]\] eq \$::sdc} {
      set line \[dict get \$caller line\]
    }
    lappend ::commands \[list \$line $command \$args\]
    uplevel 1 \[linsert \$args 0 ::views_$command\]
  "
}

# The project's constraints in sign-off's setting
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $sdc

# Clock arrival at a reference pin, in ps: the late one for -max, the early one for -min
sta::worst_slack_cmd max
sta::worst_slack_cmd min
proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq ""} {
    error "views_sdc: no $side clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# One word of a recorded command as text
proc word {value} {
  if {[dict exists $::queries $value]} {
    return "\[[dict get $::queries $value]\]"
  }
  if {[regexp {_p_[A-Za-z]+\M} $value]} {
    error "views_sdc: an object of unknown origin in a constraint: $value"
  }
  return [list $value]
}

# Port delays against a reference pin become plain delays against the clock port. An input's budget starts
# where the reference register's clock arrives, so that arrival is added. An output's budget ends there, so
# it is taken off.
proc port_delay {command arguments} {
  set reference ""
  set words {}
  set sides {}
  set values {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set argument [lindex $arguments $i]
    switch -- $argument {
      -reference_pin { set reference [lindex $arguments [incr i]] }
      -clock { lappend words -clock [word [lindex $arguments [incr i]]] }
      -max - -min { lappend sides [string range $argument 1 end] }
      default {
        if {[string match -* $argument] && ![string is double -strict $argument]} {
          lappend words $argument
        } else {
          lappend values $argument
        }
      }
    }
  }
  lassign $values delay objects
  if {[llength $values] != 2} {
    error "views_sdc: $command $arguments is not a delay and a list of ports"
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set lines {}
  foreach side $sides {
    set value $delay
    if {$reference ne ""} {
      set shift [arrival $reference $side]
      set value [expr {$command eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
    }
    lappend lines [join [list $command {*}$words -$side [format %.2f $value] [word $objects]]]
  }
  return $lines
}

# Comment block that heads a line of the project's file
set stream [open $sdc]
set source [split [read $stream] "\n"]
close $stream
proc heading {line} {
  for {set i [expr {$line - 2}]} {$i >= 0} {incr i -1} {
    if {[regexp {^\s*#} [lindex $::source $i]]} {
      set last $i
      while {$i > 0 && [regexp {^\s*#} [lindex $::source [expr {$i - 1}]]]} {
        incr i -1
      }
      return [lmap text [lrange $::source $i $last] { string trim $text }]
    }
  }
  return {}
}

# Standalone file
set tag [string tolower [dict get {slow SS fast FF} $corner]]
set output $views/${design}_${mode}_$tag.sdc
set lines [list "# Culcairn-SCU constraints, $mode mode at [string toupper $tag] (ps, fF)" \
  "# Port delays count from the clock ports: the project's budgets with the clock arrival at the port" \
  "# registers of this layout and corner added on inputs and taken off on outputs." ""]
set last {}
foreach entry $commands {
  lassign $entry line command arguments
  set comment [expr {$line ? [heading $line] : {}}]
  if {$comment ne $last} {
    if {[lindex $lines end] ne ""} {
      lappend lines ""
    }
    lappend lines {*}$comment
    set last $comment
  }
  if {$command in {set_input_delay set_output_delay}} {
    lappend lines {*}[port_delay $command $arguments]
  } else {
    lappend lines [join [concat $command [lmap argument $arguments { word $argument }]]]
  }
}
set stream [open $output w]
puts $stream [join $lines "\n"]
close $stream
puts "views_sdc: wrote $output ([llength $commands] commands)"
