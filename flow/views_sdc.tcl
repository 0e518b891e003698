# Constraints of one mode as sign-off reads them, written out flat

foreach lib [concat $::env(LIB_SLOW) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
source $::env(SET_RC_TCL)
read_spef $::env(VIEW_SPEF)

# The port budgets' reference pins are chosen on the routed tree at the slow corner.
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEW_SDC_OUT)
