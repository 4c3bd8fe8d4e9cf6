# Block timing at one corner for the views check: worst slack at every port, and with VIEWS_ARCS the arcs
# of the timing model measured on the layout
set corner $::env(VIEWS_CORNER)
set database $::env(VIEWS_DB)
set spef $::env(VIEWS_SPEF)
set sdc $::env(VIEWS_SDC)
set arcs [expr {[info exists ::env(VIEWS_ARCS)] && $::env(VIEWS_ARCS)}]
foreach path [list $database $spef $sdc] {
  if {![file isfile $path]} {
    error "views timing: missing $path"
  }
}
source [file dirname [info script]]/../flow/scripts/views_load.tcl
set output [open $::env(VIEWS_OUT) w]

# Constraints
# The arcs are measured as the models are written: without drivers, loads and derates, and with every port
# delay at 0
set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)
set ::clock_tree_built 1
if {$arcs} {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  set kept {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(set_driving_cell|set_load|set_timing_derate)\M} $line]} {
      continue
    }
    if {[regexp {^(set_(?:input|output)_delay -clock \S+ -m(?:ax|in)) \S+ (.*)$} $line -> head objects]} {
      set line "$head 0 $objects"
    }
    lappend kept $line
  }
  eval [join $kept "\n"]
} else {
  source $sdc
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

proc ps {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

set ports [lsort -dictionary [lmap port [get_ports *] { get_name $port }]]
set clocks [lmap clock [all_clocks] { get_name $clock }]

# Worst setup and hold slack at every port
if {!$arcs} {
  foreach port $ports {
    set pin [get_ports $port]
    puts $output [join [list slack $port [get_property $pin slack_max] [get_property $pin slack_min]] \t]
  }
  close $output
  exit
}

# Setup and hold margins of every data input, as write_timing_model counts them: data arrival less the
# capture clock's arrival plus the library check, the largest over the input's paths for each clock
proc margins {port rf side} {
  set found {}
  foreach end [sta::find_timing_paths -${rf}_from [get_ports $port] -path_delay $side \
                 -group_path_count 1000 -endpoint_path_count 1] {
    if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} {
      continue
    }
    set clock [get_name [$end target_clk]]
    set arrival [$end data_arrival_time]
    set latency [$end target_clk_delay]
    set value [expr {$side eq "max" ? $arrival - $latency + [$end margin] : $latency - $arrival + [$end margin]}]
    if {![dict exists $found $clock] || $value > [dict get $found $clock]} {
      dict set found $clock $value
    }
  }
  return $found
}

set data_inputs [lmap port $ports {
  if {[get_property [get_ports $port] direction] ne "input" || $port in $clocks} continue
  set port
}]
set outputs [lmap port $ports { if {[get_property [get_ports $port] direction] ne "output"} continue; set port }]

foreach slew $::env(VIEWS_SLEWS) {
  set_input_transition $slew [get_ports $data_inputs]
  foreach port $data_inputs {
    foreach rf {rise fall} {
      foreach {side kind} {max setup min hold} {
        dict for {clock value} [margins $port $rf $side] {
          puts $output [join [list $kind $port $clock $rf $slew [ps $value]] \t]
        }
      }
    }
  }
}

# Clock-to-output delays at each load, the latest and the earliest for each launching clock
proc launches {port rf side} {
  set found {}
  set vertex [lindex [[sta::get_port_pin_error port [get_ports $port]] vertices] 0]
  set paths [$vertex path_iterator $rf $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ [v^]m(?:ax|in) (\S+) \^ } [$path tag] -> clock] || $clock ni $::clocks} {
      continue
    }
    set value [$path arrival]
    if {![dict exists $found $clock] || ($side eq "max" ? $value > [dict get $found $clock] : $value < [dict get $found $clock])} {
      dict set found $clock $value
    }
  }
  $paths finish
  return $found
}

foreach load $::env(VIEWS_LOADS) {
  set_load $load [get_ports $outputs]
  read_parasitics $spef
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach port $outputs {
    foreach rf {rise fall} {
      foreach {side kind} {max late min early} {
        dict for {clock value} [launches $port $rf $side] {
          puts $output [join [list $kind $port $clock $rf $load [ps $value]] \t]
        }
      }
    }
  }
}
close $output
