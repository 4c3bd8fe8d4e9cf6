# Logic depth of the worst setup paths of a synthesized netlist at SS, without wires
# openroad -threads 2 -exit synth_depth.tcl with SYNTH_DB set to a 1_synth.odb and SYNTH_SDC to the SDC

set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries, SRAM last for the units
foreach flavour {L R SL} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $::env(SYNTH_DB)
read_sdc $::env(SYNTH_SDC)

# Cell census
set cells 0
set buffers 0
set inverters 0
set flops 0
set latches 0
set area 0.0
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {[string match fakeram* $master]} {
    continue
  }
  incr cells
  if {[regexp {^(BUF|HB|TIE)} $master]} {
    incr buffers
  }
  if {[string match INV* $master]} {
    incr inverters
  }
  if {[regexp {^(DFF|SDF|ASYNC)} $master]} {
    incr flops
  }
  if {[regexp {^(DHL|DLL)} $master]} {
    incr latches
  }
  set area [expr {$area + [get_property [get_lib_cells */$master] area]}]
}
puts [format "census cells %d buffers_ties %d inverters %d flops %d latches %d area_um2 %.1f" \
  $cells $buffers $inverters $flops $latches $area]

report_worst_slack -max
report_tns

# Ten worst endpoints, over every group and then register to register
proc report_depth {title path_ends} {
  set rank 0
  foreach path_end [lrange $path_ends 0 9] {
    incr rank
    set pins [lreverse [[$path_end path] pins]]
    set instances {}
    set begin_pin ""
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        if {$begin_pin eq "" && [get_full_name $pin] ni {clk pclk}} {
          set begin_pin [get_full_name $pin]
        }
        continue
      }
      set inst [get_full_name [$pin instance]]
      if {$begin_pin eq ""} {
        set begin_pin $inst
      }
      if {[lsearch -exact $instances $inst] < 0} {
        lappend instances $inst
      }
    }
    set levels 0
    set path_buffers 0
    foreach inst $instances {
      set master [get_property [get_cells $inst] ref_name]
      if {[regexp {^(DFF|SDF|DHL|DLL|fakeram)} $master]} {
        continue
      }
      incr levels
      if {[regexp {^(BUF|INV|HB)} $master]} {
        incr path_buffers
      }
    }
    set end_pin [get_full_name [lindex $pins end]]
    puts [format "%s %2d slack_ps %7.1f levels %3d buf_inv %2d from %s to %s" \
      $title $rank [expr {[$path_end slack] * 1e12}] $levels $path_buffers $begin_pin $end_pin]
  }
}

report_depth all [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
report_depth reg [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
