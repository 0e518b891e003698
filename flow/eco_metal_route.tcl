# Metal-only ECO, second stage: routes of the changed nets in a scratch database, where every other
# net's wires are special wires (scripts/def_hold.py), so that the router takes them as fixed. In the
# release database the router otherwise moves the wires and patches of neighbours to make way, which
# took 3,882 nets of release 1.2 along in run r11's first layouts.

set ::clock_tree_built 1
source flow/corners.tcl
source flow/eco_lib.tcl
set_thread_count $::env(ROUTE_THREADS)
set reports $::env(REPORTS_DIR)
set summary [open $reports/eco_metal_route.txt w]

foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/eco_metal_congestion.rpt
set drc $reports/eco_metal_drc.rpt
eco_route_details $drc

# Where a violation is left, the held nets with a pin within 0.5, then 1 and 2 um of it give way:
# their special wires come off and they are routed again with the changed nets. In run r11 a spare
# inverter's two pins could not both be reached between held wires.
set released {}
foreach reach {0.5 1 2} {
    set boxes [eco_drc_boxes $drc]
    if {![llength $boxes]} {
        break
    }
    set names [eco_nets_near $boxes [expr {round($reach * $::dbu)}]]
    set freed 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net isSpecial]} {
            foreach wire [$net getSWires] {
                odb::dbSWire_destroy $wire
            }
            $net clearSpecial
            lappend released $name
            incr freed
        } elseif {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts $summary "[llength $boxes] violations: $freed held nets within $reach um given way, [llength $names] nets routed again"
    global_route
    eco_route_details $drc
}
set left [llength [eco_drc_boxes $drc]]
if {$left} {
    error "eco_metal_route: the router leaves $left violations, see $drc"
}
check_pin_crossings $reports/eco_metal_pin_crossings.txt
eco_write_touched $::env(STAGE_OUT).released $released
puts $summary "held nets that gave way: [llength [lsort -unique $released]]"
puts $summary "[check_antennas -report_file $reports/eco_metal_antenna.txt] antenna violations"
close $summary
write_def $::env(STAGE_OUT).def
