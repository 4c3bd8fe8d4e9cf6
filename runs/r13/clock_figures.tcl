# Both clock reports in one session
source [file join [file dirname [info script]] branch_report.tcl]
source [file join [file dirname [info script]] sequencer_paths.tcl]
