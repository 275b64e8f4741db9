# ===========================================================================
# eco_hooks.tcl  ECO checks run by the layout tool's own commands
# ===========================================================================

# Opens, dead ends and rings of the routed wires, counted by metal alone
proc wiring_faults {} {
  return [check_wiring]
}
