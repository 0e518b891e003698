# Liberty and SPEF of the final layout at one corner

foreach lib [concat $::env(VIEW_LIBS) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# One corner a session: with several loaded, the fast model takes the slow clock-to-output and hides
# hold misses at the top. The constraints have no set_driving_cell, which would count the clock
# port's driver into every arc on top of the one that the chip's own timing adds.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(DESIGN_TOP)_$::env(VIEW_CORNER) $::env(VIEW_LIB)
