# Every clock buffer: input and output arrival (late, rise), slews, sinks, place and parent, at SS
# SKEW_BUILD=BUILD SKEW_ODB=FILE SKEW_SPEF=FILE SKEW_OUT=FILE openroad -no_splash -threads 2 -exit leaves.tcl
# (the timing update before the first property read is needed: without it the property read crashed)
set build $::env(SKEW_BUILD)
set libraries [exec grep {read_liberty -corner slow} $build/flow/logs/asap7/culcairn_scu/base/4_1_cts.log]
foreach {command option corner library} $libraries { read_liberty $library }
read_db $::env(SKEW_ODB)
source /opt/signoff/sdc.tcl
read_sdc [file rootname $::env(SKEW_ODB)].sdc
set_propagated_clock [all_clocks]
read_spef $::env(SKEW_SPEF)
report_worst_slack -max
set block [ord::get_db_block]
set u [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(SKEW_OUT) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf* $name] && ![string match delaybuf* $name]} continue
  set in [get_pins "$name/A"]
  set y [get_pins "$name/Y"]
  set net [[$inst findITerm Y] getNet]
  set sinks [expr {[llength [$net getITerms]] - 1}]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set parent [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
  set box [$inst getBBox]
  puts $out [format "%-34s %-20s in %6.1f out %6.1f inslew %5.1f outslew %5.1f sinks %3d at %6.1f %6.1f parent %s" $name \
    [[$inst getMaster] getName] [get_property $in arrival_max_rise] [get_property $y arrival_max_rise] \
    [get_property $in slew_max_rise] [get_property $y slew_max_rise] $sinks \
    [expr {[$box xMin]/$u}] [expr {[$box yMin]/$u}] $parent]
}
close $out
