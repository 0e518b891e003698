set ::clock_tree_built 1
source flow/corners.tcl
set_thread_count $::env(ROUTE_THREADS)
set reports $::env(REPORTS_DIR)
file delete $reports/11_slack.txt $reports/11_eco.txt

extracted_timing $::env(STAGE_OUT)_before.spef
slack_table $reports/11_slack.txt "Routed and extracted, before the ECO (ps)"

# Case analysis holds test_mode and scan_en constant in both modes, and this session then checks no
# slew, load or fanout on their nets, while sign-off does. The electrical checks and repair lift the
# constants, and read_constraints puts them back.
proc lift_constants {} {
    foreach mode [lsort -unique [lmap setup [dict values $::scene_modes] {lindex $setup 0}]] {
        set_mode $mode
        unset_case_analysis [get_ports {test_mode scan_en}]
    }
}

# What is left: setup or hold under its margin at either corner, or a slew, load or fanout limit missed
proc left_to_repair {} {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    lift_constants
    with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    read_constraints
    set limits [regexp -all {VIOLATED} $electrical]
    return [list $setup $hold $limits]
}
lassign [left_to_repair] setup hold limits
set report [open $reports/11_eco.txt w]
puts $report [format "before: worst setup %.1f ps, worst hold %.1f ps, %d limits missed" $setup $hold $limits]

# Sign-off's own extraction and delay calculation read hold at an input port up to about 2 ps worse
# than this session, so every path below the flow's margins is repaired.
if {$setup >= $::env(SETUP_SLACK_MARGIN) && $hold >= $::env(HOLD_SLACK_MARGIN) && !$limits} {
    puts $report "nothing to repair, the routed database is kept as it is"
} else {
    # Cells as they stand, with their nets, so that every net whose pins change or move can be found
    set before {}
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }

    remove_fillers
    global_route -start_incremental

    lift_constants
    repair_design
    read_constraints
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
    detailed_placement
    filler_placement $::env(FILL_CELLS)
    global_connect

    # Wires off every net that a new, removed, resized or moved cell touches
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
                dict unset before $name
                continue
            }
            dict unset before $name
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
    dict for {name values} $before {
        foreach net_name [lindex $values 2] {
            dict set touched $net_name 1
        }
    }
    set cleared 0
    foreach net_name [dict keys $touched] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts $report "wires taken off $cleared nets"
    global_route -end_incremental

    # A pin that the router can no longer reach (DRT-1231) can stop it on nets the ECO did not touch:
    # every signal wire then comes off, and the guides stay.
    if {[catch {route_details $reports/11_route_drc.rpt} message]} {
        puts $report "detailed route stopped ($message), routing every signal net again"
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        route_details $reports/11_route_drc.rpt
    }
    puts $report "[check_antennas -report_file $reports/11_antenna.txt] antenna violations"
    check_pin_crossings $reports/11_pin_crossings.txt
}
save_stage

extracted_timing $::env(STAGE_OUT).spef
lassign [left_to_repair] setup hold limits
puts $report [format "after: worst setup %.1f ps, worst hold %.1f ps, %d limits missed" $setup $hold $limits]
close $report
slack_table $reports/11_slack.txt "After the ECO, extracted (ps)"
file delete $reports/11_clock_tree.txt
find_branches
latency_table $reports/11_clock_tree.txt "Clock tree after the ECO, extracted (ps, early and late arrivals with derates)"
report_design_area > $reports/11_area.txt
foreach scene $scenes {
    report_checks -corner $scene -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/11_paths_$scene.txt
    report_checks -corner $scene -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $reports/11_paths_$scene.txt
}
lift_constants
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_electrical.txt
read_constraints
