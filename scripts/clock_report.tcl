# Clock insertion delay, skew and clock-tree slew in every mode and at the slow, typical and fast corners
set modes [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : "func shift"}]

# One session for each mode and corner, as sign-off times them
if {![info exists ::env(CLOCK_CORNER)]} {
  set failed 0
  foreach mode $modes {
    foreach corner {slow typical fast} {
      set ::env(SIGNOFF_MODE) $mode
      set ::env(CLOCK_CORNER) $corner
      set status [catch {exec openroad -no_init -no_splash -threads 2 -exit [info script] 2>@1} output]
      foreach line [split $output "\n"] {
        if {![regexp {^\[(INFO|WARNING)|^child process exited} $line]} {
          puts $line
        }
      }
      if {$status} {
        set failed 1
      }
    }
  }
  puts "clock report: [expr {$failed ? "FAIL" : "PASS"}]"
  exit $failed
}

# Inputs
set mode $::env(SIGNOFF_MODE)
set corner $::env(CLOCK_CORNER)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set spef_variable CLOCK_SPEF_[string toupper $corner]
set spef [expr {[info exists ::env($spef_variable)] ? $::env($spef_variable) : ""}]
foreach path [list $::env(CLOCK_DB) $::env(CLOCK_SDC) $spef] {
  if {$path ne "" && ![file isfile $path]} {
    puts "clock report $mode $corner: FAIL (missing $path)"
    exit 1
  }
}

# Libraries, the platform's WC, TT or BC list with the SRAM
source [file join [file dirname [file normalize [info script]]] corner_libraries.tcl]
read_corner_libraries $platform [dict get {slow SS typical TT fast FF} $corner]

# Design and constraints, with the SDC's clock-path slew limits noted as they are set
read_db $::env(CLOCK_DB)
set clock_tree_built 1
set slew_limits {}
rename ::set_max_transition ::clock_report_set_max_transition
proc ::set_max_transition {args} {
  lassign [lsearch -all -inline -not -regexp $args {^-}] limit objects
  if {"-data_path" ni $args} {
    foreach object $objects {
      if {[string match *_p_Clock $object]} {
        dict set ::slew_limits [get_name $object] $limit
      }
    }
  }
  uplevel 1 [linsert $args 0 ::clock_report_set_max_transition]
}
read_sdc $::env(CLOCK_SDC)

# Parasitics
if {$spef ne ""} {
  read_spef $spef
  # the SPEF's time unit would otherwise become the unit of every figure below
  set_cmd_units -time ps
  set parasitics "SPEF"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clock report $mode $corner, parasitics from $parasitics"

# Register clock pins, macros left out because their clock is tapped early on purpose
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {![$master isBlock]} {
    dict set register_pins $pin 1
  }
}

if {[llength [all_clocks]] == 0 || [dict size $register_pins] == 0} {
  puts "  FAIL no clock or no register clock pin"
  exit 1
}

# Per clock: insertion delay at its registers, and slew at every pin of its tree
set failures {}
puts [format "  %-5s %6s %7s %7s %7s %7s %6s %9s  %s" clock sinks min mean max skew pins "slew ps" "worst slew at"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set tree [get_fanout -from [get_property $clock sources] -flat]
  set latencies {}
  set unclocked 0
  set worst 0.0
  set worst_pin ""
  foreach pin $tree {
    if {[dict exists $register_pins $pin]} {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {[string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e6 && abs($late) < 1e6} {
        lappend latencies [expr {($early + $late) / 2}]
      } else {
        incr unclocked
      }
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$latencies eq {}} {
    lappend failures "no register clock pin on $name"
    continue
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "  %-5s %6d %7.1f %7.1f %7.1f %7.1f %6d %9.1f  %s" $name [llength $latencies] $low $mean $high \
          [expr {$high - $low}] [llength $tree] $worst $worst_pin]
  # OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, as in shift
  if {$unclocked > 0} {
    puts "  $name: $unclocked register clock pins get no clock edge"
  }
  if {[dict exists $slew_limits $name] && $worst > [dict get $slew_limits $name]} {
    lappend failures "$name slew [format %.1f $worst] ps over the SDC's clock-path limit of [dict get $slew_limits $name] ps"
  }
}

if {[dict size $slew_limits] == 0} {
  puts "  the SDC sets no clock-path max transition"
}
foreach failure $failures {
  puts "  FAIL $failure"
}
exit [expr {$failures eq {} ? 0 : 1}]
