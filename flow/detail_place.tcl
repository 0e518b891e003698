source flow/common.tcl

# Electrical repair (slew, capacitance, fan-out; the scan enable gets its buffer tree here), then legal places
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose
global_connect

# Reports at the slow corner
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement
report_design_area > $reports/8_area.txt
report_checks -path_delay max -group_path_count 1 -format end > $reports/8_slack_by_clock.txt
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/8_paths.txt
foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -group_path_count 10 -format end >> $reports/8_paths.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_electrical.txt

# Cells by unit, from the first level of their names
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "TAPCELL*" [$master getName]]} {
        continue
    }
    set unit [lindex [split [$inst getName] .] 0]
    if {[llength [split [$inst getName] .]] == 1} {
        set unit "(top)"
    }
    set is_flop [expr {[string match "SDF*" [$master getName]] || [string match "DFF*" [$master getName]]}]
    dict incr units $unit
    if {$is_flop} {
        dict incr flops $unit
    }
}
set file [open $reports/8_cells_by_unit.txt w]
puts $file [format "%-14s %8s %8s" unit cells flops]
foreach unit [lsort [dict keys $units]] {
    set flop_count [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
    puts $file [format "%-14s %8d %8d" $unit [dict get $units $unit] $flop_count]
}
close $file

save_stage
