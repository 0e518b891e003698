set ::clock_tree_built 1
source flow/corners.tcl

# Spare groups
source flow/eco_spares.tcl
check_placement -verbose

# Chain lengths with the spare flops, in the stitch stage's form, for the scan check
for {set index 0} {$index < [llength $::env(SCAN_CHAIN_CLOCKS)]} {incr index} {
    set first [eco_scan_next [[$block findBTerm "scan_in\[$index\]"] getNet]]
    if {![string match "_*_p_odb__dbInst" $first] || [eco_scan_last $first chain] eq ""} {
        error "spares: scan chain $index does not run from scan_in to scan_out"
    }
    puts [format "scan chain %2d: %s, %d flops" $index [eco_clock_port [$first findITerm CLK]] [dict size $chain]]
}

save_stage
