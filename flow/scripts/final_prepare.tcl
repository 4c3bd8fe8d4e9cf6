# Final report settings

# M8 and M9 resistance
# The platform gives the two supply layers none, which stops the drop analysis (PSM-0021), so they get the
# extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Obstructions of the L-shaped die
# The final report deletes every routing obstruction before writing the DEF, but the database's own
# obstructions over the notch cannot be deleted (ODB-1111), so deletion passes over them
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    odb::dbObstruction_destroy_any $obstruction
  }
}
