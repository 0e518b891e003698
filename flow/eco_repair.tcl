# Functional ECO, third stage: repair of what the patch broke, on the extracted layout, with every
# start cell kept in place and size, and the routes of what the repair changed

set ::clock_tree_built 1
source flow/corners.tcl
source flow/eco_lib.tcl
source $::env(ECO_CONES_TCL)
set_thread_count $::env(ROUTE_THREADS)
set reports $::env(REPORTS_DIR)
set repair_summary [open $reports/eco_repair.txt w]
file delete $reports/eco_repair_slack.txt

extracted_timing $::env(STAGE_OUT)_before.spef

# New cells by name: the cones, their ties, the new registers and the spares
set new_names {}
foreach item [concat $eco_cells $eco_flops] {
    dict set new_names [lindex $item 0] 1
}
proc new_cell {name} {
    set plain [string map {"\\\[" "\[" "\\\]" "\]"} $name]
    return [expr {[dict exists $::new_names $plain] || [string match "eco1_*" $name] || [string match "spare_*" $name]}]
}

remove_fillers
set before [eco_net_pins]
set start_cells {}
set start_places {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
    lappend start_places [list $inst [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# Start cells keep their size while the repair runs, and so do the nets that the patch left alone:
# a repair on the estimated wires of such a net buffered the reset port's long net and slowed a
# start path by 80 ps. Buffers may go on the nets that the patch changed.
set held {}
foreach inst [$block getInsts] {
    if {![new_cell [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set patched {}
foreach name [split [string trim [read [open $::env(ECO_TOUCHED)]]] \n] {
    dict set patched $name 1
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $patched [$net getName]] || [$net isDoNotTouch]} {
        continue
    }
    set start_only 1
    foreach iterm [$net getITerms] {
        if {[new_cell [[$iterm getInst] getName]]} {
            set start_only 0
            break
        }
    }
    if {$start_only} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts $repair_summary "held in the repair: [llength $held] start cells, [llength $held_nets] nets"
# Setup is repaired at the ECO's own endpoints alone: once the repair changes a cell it times the
# wires by its estimates, which read paths of the start design up to 60 ps worse than extracted,
# and with their cells held it can't mend them and takes the whole repair back. The other
# endpoints are cut from setup for this repair only, and the cut is taken back after it.
# No cell moves.
set eco_ends {}
foreach item $eco_endpoints {
    dict set eco_ends "[lindex $item 0]/[lindex $item 1]" 1
}
foreach item $eco_flops {
    dict set eco_ends "[lindex $item 0]/D" 1
}
set other_ends {}
foreach pin [all_registers -data_pins] {
    if {![dict exists $eco_ends [get_full_name $pin]]} {
        lappend other_ends $pin
    }
}
puts $repair_summary "setup repaired at [dict size $eco_ends] endpoints of the ECO, [llength $other_ends] others held"
# A margin on slew, since the estimated wires of a scan enable net that took spare flops read
# under the limit that sign-off then found it over
repair_design -slew_margin 20 -cap_margin 10
foreach mode [lsort -unique [lmap setup [dict values $scene_modes] {lindex $setup 0}]] {
    set_mode $mode
    set_false_path -setup -to $other_ends
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_cell_moves -skip_placing_again
foreach mode [lsort -unique [lmap setup [dict values $scene_modes] {lindex $setup 0}]] {
    set_mode $mode
    unset_path_exceptions -setup -to $other_ends
}
read_constraints

# Hold is repaired on every net: a leaf that takes new flops sees the clock a little later, so
# start paths into it lose hold, and a hold buffer at a load pin delays that path alone.
foreach net $held_nets {
    $net setDoNotTouch 0
}
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves -skip_placing_again
foreach inst $held {
    $inst setDoNotTouch 0
}
# The repair can nudge a held cell by a site while it makes room for a buffer; every start cell
# goes back to its place, and the legal placement below moves the new cells instead.
set restored 0
foreach record $start_places {
    lassign $record inst location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr restored
    }
}
puts $repair_summary "start cells put back in place after the repair: $restored"
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend repair_cells $inst
    }
}
puts $repair_summary "repair added [llength $repair_cells] cells"

# Legal places for every cell of the ECO, the patch's too, since a start cell put back can stand
# where the repair had pushed one of them
set eco_cells_now $repair_cells
foreach inst [$block getInsts] {
    if {[new_cell [$inst getName]]} {
        lappend eco_cells_now $inst
    }
}
eco_legalize [lsort -unique $eco_cells_now]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set touched [eco_changed_nets $before]
set cleared 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts $repair_summary "nets changed by the repair: [llength $touched], wires taken off $cleared"
global_route -end_incremental
eco_route_nets $reports/eco_repair_drc.rpt $reports/eco_repair_pin_crossings.txt
puts $repair_summary "[check_antennas -report_file $reports/eco_repair_antenna.txt] antenna violations"
close $repair_summary

save_stage
extracted_timing $::env(STAGE_OUT).spef
slack_table $reports/eco_repair_slack.txt "After the repair, routed and extracted (ps)"
file delete $reports/eco_clock_tree.txt
find_branches
latency_table $reports/eco_clock_tree.txt "Clock tree after the ECO, extracted (ps, early and late arrivals with derates)"
report_design_area > $reports/eco_area.txt
foreach scene $scenes {
    report_checks -corner $scene -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/eco_paths_$scene.txt
    report_checks -corner $scene -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $reports/eco_paths_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
