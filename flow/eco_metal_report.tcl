# Metal-only ECO, last stage: the spliced layout extracted and timed, with the lengths of the
# changed nets

set ::clock_tree_built 1
source flow/corners.tcl
set reports $::env(REPORTS_DIR)
file delete $reports/eco_metal_slack.txt

set touched [split [string trim [read [open $::env(ECO_TOUCHED)]]] \n]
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
