# Functional ECO, second stage: repair of what the patch broke, with every start cell kept in
# place and size, and the routes of the changed nets

set ::clock_tree_built 1
source flow/corners.tcl
source flow/eco_lib.tcl
source $::env(ECO_CONES_TCL)
set_thread_count $::env(ROUTE_THREADS)
set reports $::env(REPORTS_DIR)
file delete $reports/eco_slack.txt
set summary [open $reports/eco_route.txt w]

# New cells by name: the cones, their ties, the new registers and the spares
set new_names {}
foreach item [concat $eco_cells $eco_flops] {
    dict set new_names [lindex $item 0] 1
}
proc new_cell {name} {
    return [expr {[dict exists $::new_names $name] || [string match "eco1_*" $name] || [string match "spare_*" $name]}]
}

# Global routes of every net for the timing, then the repair inside an incremental window
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
read_constraints
slack_table $reports/eco_slack.txt "After the patch, on global routes (ps)"

set before [eco_net_pins]
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}
global_route -start_incremental
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {![new_cell [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend repair_cells $inst
    }
}
foreach inst $held {
    $inst setDoNotTouch 0
}
puts $summary "repair added [llength $repair_cells] cells"
if {[llength $repair_cells]} {
    eco_legalize $repair_cells
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Wires off every net that the patch or the repair changed, so the router draws them anew
set touched [concat [eco_changed_nets $before] [split [string trim [read [open $::env(ECO_TOUCHED)]]] \n]]
set touched [lsort -unique $touched]
set cleared 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts $summary "nets changed: [llength $touched], wires taken off $cleared"
eco_write_touched $::env(STAGE_OUT).touched $touched
global_route -end_incremental
estimate_parasitics -global_routing
slack_table $reports/eco_slack.txt "After repair, on global routes (ps)"

# A pin that the router can no longer reach (DRT-1231) can stop it on nets the ECO did not touch:
# every signal wire then comes off, and the guides stay.
if {[catch {route_details $reports/eco_route_drc.rpt} message]} {
    puts $summary "detailed route stopped ($message), routing every signal net again"
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    route_details $reports/eco_route_drc.rpt
}
puts $summary "[check_antennas -report_file $reports/eco_antenna.txt] antenna violations"
check_pin_crossings $reports/eco_pin_crossings.txt
close $summary

# The database is written before extraction, which drops the router's patches.
save_stage

extracted_timing $::env(STAGE_OUT).spef
slack_table $reports/eco_slack.txt "After the ECO, extracted (ps)"
file delete $reports/eco_clock_tree.txt
find_branches
latency_table $reports/eco_clock_tree.txt "Clock tree after the ECO, extracted (ps, early and late arrivals with derates)"
report_design_area > $reports/eco_area.txt
foreach scene $scenes {
    report_checks -corner $scene -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/eco_paths_$scene.txt
    report_checks -corner $scene -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $reports/eco_paths_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
