# Metal-only ECO: spare gates of the routed database connected in place of their ties, and the
# changed nets routed. No cell is added, removed, moved or resized, and the fill stays.

set ::clock_tree_built 1
source flow/corners.tcl
source flow/eco_lib.tcl
source $::env(ECO_SPARE_TCL)
set_thread_count $::env(ROUTE_THREADS)
set reports $::env(REPORTS_DIR)
file delete $reports/eco_metal_slack.txt
set summary [open $reports/eco_metal.txt w]

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before [eco_net_pins]

# Connections
set made 0
foreach item $eco_connections {
    lassign $item cell_name pins
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
        error "eco_metal: cell $cell_name is not in the database"
    }
    if {[string match "spare_*" $cell_name]} {
        $inst setDoNotTouch 0
    }
    foreach pin $pins {
        lassign $pin pin_name net_name
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "eco_metal: $cell_name has no pin $pin_name"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
        $iterm disconnect
        $iterm connect $net
        incr made
    }
}
puts $summary "pins connected: $made, on [llength $eco_connections] cells ([llength $eco_spares_used] spares)"

# A spare whose inputs all left its tie leaves that tie driving nothing, and stays as it is.
foreach inst [$block getInsts] {
    lassign [dict get $start_cells [$inst getName]] master location orient
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        error "eco_metal: cell [$inst getName] changed master or place"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    error "eco_metal: the database has [llength [$block getInsts]] cells, the start had [dict size $start_cells]"
}

# Routes of the changed nets, on guides for every net
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/eco_metal_congestion.rpt
set touched [eco_changed_nets $before]
eco_write_touched $::env(STAGE_OUT).touched $touched
set cleared 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts $summary "nets changed: [llength $touched], wires taken off $cleared"
eco_route_nets $reports/eco_metal_drc.rpt $reports/eco_metal_pin_crossings.txt
puts $summary "[check_antennas -report_file $reports/eco_metal_antenna.txt] antenna violations"

# Lengths of the changed nets as routed
set lengths [open $reports/eco_metal_nets.tsv w]
puts $lengths "net\tpins\trouted_um"
foreach name [lsort $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set length 0.0
    if {[$net getWire] ne "NULL"} {
        set length [microns [[$net getWire] getLength]]
    }
    puts $lengths [format "%s\t%d\t%.1f" $name [llength [$net getITerms]] $length]
}
close $lengths
close $summary

# The database is written before extraction, which drops the router's patches.
save_stage
extracted_timing $::env(STAGE_OUT).spef
slack_table $reports/eco_metal_slack.txt "After the metal-only patch, routed and extracted (ps)"
file delete $reports/eco_metal_clock_tree.txt
find_branches
latency_table $reports/eco_metal_clock_tree.txt "Clock tree after the metal-only patch, extracted (ps, early and late arrivals with derates)"
foreach scene $scenes {
    report_checks -corner $scene -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/eco_metal_paths_$scene.txt
    report_checks -corner $scene -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $reports/eco_metal_paths_$scene.txt
    report_checks -corner $scene -path_delay max -through [get_nets $::env(ECO_PREFIX)*] -group_path_count 8 \
        -fields {fanout cap slew} -digits 1 > $reports/eco_metal_mark_paths_$scene.txt
    report_checks -corner $scene -path_delay min -through [get_nets $::env(ECO_PREFIX)*] -group_path_count 8 \
        -fields {fanout cap slew} -digits 1 >> $reports/eco_metal_mark_paths_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_metal_electrical.txt
