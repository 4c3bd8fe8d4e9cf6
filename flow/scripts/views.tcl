# Hand-off views of the routed block
set design culcairn_scu
set database $::env(VIEWS_DB)
set views $::env(VIEWS_DIR)
file mkdir $views

# Timing model of one corner
# With both corners loaded the fast model gets the slow clock-to-output delays, so each corner has a session
# of its own with VIEWS_CORNER set, and the other views are written in a session without it
if {[info exists ::env(VIEWS_CORNER)]} {
  set corner $::env(VIEWS_CORNER)
  set spef $::env(VIEWS_SPEF)
  source [file dirname [info script]]/views_load.tcl
  file copy -force $spef $views/${design}_[string tolower $tag].spef

  # Functional constraints against the built tree, without drivers and loads
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  set ::timing_views 1
  source $::env(VIEWS_SDC)

  set model $views/${design}_[string tolower $tag].lib
  write_timing_model -library_name ${design}_[string tolower $tag] -cell_name $design $model

  # Operating conditions and supply pins
  # The model leaves out the conditions and writes the supplies as signal inputs, so both are set here from
  # the first cell library
  set stream [open "|zcat $platform/lib/NLDM/asap7sc7p5t_AO_LVT_${tag}_nldm_211120.lib.gz"]
  regexp {\n(\s*operating_conditions\s*\((\S+)\)\s*\{[^\}]*\})} [read $stream] -> conditions name
  close $stream
  regexp {voltage\s*:\s*([0-9.]+)} $conditions -> voltage
  set stream [open $model]
  set text [read $stream]
  close $stream
  set header "$conditions\n  default_operating_conditions : $name ;\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);"
  regsub {\n(\s*nom_voltage[^\n]*)} $text "\n\\1\n$header" text
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pin [format {pin\("%s"\) \{[^\}]*\}} $supply]
    set pg_pin [format "pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }" $supply $supply $type]
    regsub $pin $text $pg_pin text
  }
  set stream [open $model w]
  puts -nonewline $stream $text
  close $stream

  # Earliest clock-to-output arrivals at every load of the model's tables
  # The model's own arcs are the latest paths without derates, so these are taken without derates too. A timer
  # adds the model's output pin capacitance, the port's own wire, to the load before it reads a table, so
  # each table load stands for that much less outside the block.
  foreach type {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $type
    set_timing_derate -late 1.0 $type
  }
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -late 1.0 -cell_delay [get_lib_cells */fakeram_256x128]
  set loads {}
  foreach {match values} [regexp -all -inline {index_1\("([^"]*)"\)} $text] {
    lappend loads {*}[lmap value [split $values ,] { string trim $value }]
  }
  set own {}
  foreach {match port capacitance} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : ([0-9.]+);} $text] {
    dict set own $port $capacitance
  }
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  set arrivals $views/${design}_[string tolower $tag]_early.tsv
  set stream [open $arrivals w]
  foreach load [lsort -real -unique $loads] {
    dict for {port capacitance} $own {
      set_load [expr {max($load - $capacitance, 0.0)}] [get_ports $port]
    }
    read_parasitics $spef
    sta::worst_slack_cmd min
    dict for {port capacitance} $own {
      set vertex [lindex [[sta::get_port_pin_error port [get_ports $port]] vertices] 0]
      foreach rf {rise fall} {
        set earliest {}
        set paths [$vertex path_iterator $rf min]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {^\S+ \S+ [v^]min (\S+) \^ } [$path tag] -> clock] && $clock in $clocks} {
            if {![dict exists $earliest $clock] || [$path arrival] < [dict get $earliest $clock]} {
              dict set earliest $clock [$path arrival]
            }
          }
        }
        $paths finish
        dict for {clock seconds} $earliest {
          puts $stream [join [list $port $clock $rf $load [format %.3f [sta::time_sta_ui $seconds]]] \t]
        }
      }
    }
  }
  close $stream
  exec python3 [file dirname [info script]]/views_early.py $model $arrivals $views/${design}_[string tolower $tag]_early.lib
  file delete $arrivals
  exit
}

# Abstract, its obstructions clipped to the L and the L on the OVERLAP layer
read_db $database
set block [ord::get_db_block]
set points [[$block getDieAreaPolygon] getPoints]
set die {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend die [ord::dbu_to_microns [$point getX]] [ord::dbu_to_microns [$point getY]]
}
write_abstract_lef -bloat_occupied_layers $views/$design.bloated.lef
exec python3 [file dirname [info script]]/views_lef.py $views/$design.bloated.lef $views/$design.lef {*}$die
file delete $views/$design.bloated.lef

# Netlists without fill, decap and taps, the cells with supply pins only
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set types [lmap pin [$master getMTerms] {$pin getSigType}]
    if {![llength [lsearch -all -not -regexp $types {^(POWER|GROUND)$}]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/$design.pg.v

# Layout
file copy -force [file rootname $database].gds $views/$design.gds
