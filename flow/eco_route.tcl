# Functional ECO, second stage: routes of the nets that the patch changed. Every other net keeps its
# wires, and timing is read on the extracted layout before any repair.

set ::clock_tree_built 1
source flow/corners.tcl
source flow/eco_lib.tcl
set_thread_count $::env(ROUTE_THREADS)
set reports $::env(REPORTS_DIR)
file delete $reports/eco_slack.txt
set route_summary [open $reports/eco_route.txt w]

# Guides for every net; the router draws only the nets without wires
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/eco_congestion.rpt

set touched [split [string trim [read [open $::env(ECO_TOUCHED)]]] \n]
set cleared 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts $route_summary "nets changed by the patch: [llength $touched], wires taken off $cleared"
eco_route_nets $reports/eco_route_drc.rpt $reports/eco_pin_crossings.txt
puts $route_summary "[check_antennas -report_file $reports/eco_antenna.txt] antenna violations"
close $route_summary

# The database is written before extraction, which drops the router's patches.
save_stage
extracted_timing $::env(STAGE_OUT).spef
slack_table $reports/eco_slack.txt "After the patch, routed and extracted (ps)"
