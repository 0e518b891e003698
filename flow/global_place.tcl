source flow/common.tcl

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_worst_slack -max > $::env(REPORTS_DIR)/6_global_place_slack.txt
save_stage
