# The same figures as ends_global_route.tcl on a run's routed base database (before the ECO), with the
# flow's extraction read as the ECO's setup step reads it (flow/scripts/eco.tcl). ANA_ODB and ANA_SPEF
# name the database and the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ANA_ODB)
set ::clock_tree_built 1
source $::env(SCU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_spef $::env(ANA_SPEF)
source [file join [file dirname [info script]] report_ends.tcl]
