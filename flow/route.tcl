set ::clock_tree_built 1
source flow/corners.tcl
set_thread_count $::env(ROUTE_THREADS)
set reports $::env(REPORTS_DIR)
file delete $reports/10_slack.txt

# Global route. An overflow stops the stage with the congestion report and the database written
# beside the stage's own, so the hot spots can be looked at.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {[catch {global_route -congestion_report_file $reports/10_congestion.rpt -verbose} message]} {
    write_db $::env(STAGE_OUT)_congested.odb
    write_def $::env(STAGE_OUT)_congested.def
    error "global route overflows, see $reports/10_congestion.rpt: $message"
}

# Timing on the global routes, repair, and the routes of what the repair changed. The port budgets
# are read again on these wires, which move the register nearest the mean arrival.
estimate_parasitics -global_routing
read_constraints
slack_table $reports/10_slack.txt "After global route (ps)"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
slack_table $reports/10_slack.txt "After repair on the global routes (ps)"

# Antennas on the global routes
set antennas [check_antennas -report_file $reports/10_antenna_global.txt]
puts "route: $antennas antenna violations on the global routes"
if {$antennas} {
    if {$::env(DIODE_CELL) eq ""} {
        error "route: antenna violations on the global routes, and no diode cell is set"
    }
    repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 30
}

# Rows filled before detailed routing, so no filler or decap cell lands against a wire
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

route_details $reports/10_route_drc.rpt
set antennas [check_antennas -report_file $reports/10_antenna.txt]
puts "route: $antennas antenna violations after detailed routing"
check_pin_crossings $reports/10_pin_crossings.txt

# The database is written before extraction, which drops the router's patches.
save_stage

extracted_timing $::env(STAGE_OUT).spef
slack_table $reports/10_slack.txt "After detailed route, extracted (ps)"
file delete $reports/10_clock_tree.txt
find_branches
latency_table $reports/10_clock_tree.txt "Clock tree after detailed route, extracted (ps, early and late arrivals with derates)"
report_design_area > $reports/10_area.txt
foreach scene $scenes {
    report_checks -corner $scene -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/10_paths_$scene.txt
    report_checks -corner $scene -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $reports/10_paths_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_electrical.txt
