# Hand-off views of the routed block at one corner. Each corner runs in a session of its own, because
# with several corners loaded a view takes the slow clock-to-output into the fast one.

foreach lib [concat $::env(VIEW_LIBS) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# The views' constraints leave out set_driving_cell, which would count the clock port's driver into
# every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

set out $::env(HANDOFF_DIR)/$::env(DESIGN_TOP)
set corner $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${out}_$corner.spef
read_spef ${out}_$corner.spef
write_timing_model -library_name $::env(DESIGN_TOP)_$corner ${out}_$corner.lib

# Corner-free views, once
if {$corner eq $::env(VIEW_MAIN_CORNER)} {
    write_abstract_lef -bloat_occupied_layers ${out}.lef
    write_verilog -remove_cells $::env(VIEW_PHYSICAL_CELLS) ${out}.v
    write_sdc ${out}_views.sdc
}
