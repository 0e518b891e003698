# CI checks of the stitched global placement under the constraints of one mode

foreach lib [concat $::env(LIB_SLOW) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set mode [file rootname [file tail $::env(SDC_FILE)]]
set failures {}
set notes {}

# Constraints that match nothing: every query of the SDC is watched while it is read
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::watched_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::watched_QUERY {*}$args]]
        if {![llength $found]} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
    rename ::$query {}
    rename ::watched_$query ::$query
}
source $::env(SET_RC_TCL)
foreach item $unmatched {
    lappend failures "$mode: constraint matches nothing: $item"
}

# Unconstrained endpoints, clocks and loops
set setup_file $::env(REPORTS_DIR)/ci_check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -no_output_delay -loops -generated_clocks > $setup_file
set channel [open $setup_file]
set setup_text [string trim [read $channel]]
close $channel
if {$setup_text ne ""} {
    lappend failures "$mode: the timing set-up is not clean, see $setup_file"
}

# Macros: placed and fixed, inside the core, on the site grid, pins on M4 tracks, apart with their halos
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_start [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_start}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
        lappend failures "macro $name is off the site grid"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found && ($y - $m4_start) % $m4_pitch} {
            lappend failures "macro $name has pin [[$iterm getMTerm] getName] off the M4 tracks"
            break
        }
    }
}
proc halo_box {inst} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                 [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [lindex $macros $i]
    lassign [halo_box $first] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set box [[lindex $macros $j] getBBox]
        if {[$box xMin] < $ax1 && [$box xMax] > $ax0 && [$box yMin] < $ay1 && [$box yMax] > $ay0} {
            lappend failures "macros [$first getName] and [[lindex $macros $j] getName] overlap, halo included"
        }
    }
}
lappend notes "[llength $macros] macros checked"

# Supplies: every supply pin on its net, and each net one connected grid
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins are not connected"
}
# Cells are not yet on their rows after global placement, so the grid is checked by its own shapes.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -floorplanning -net $net -error_file $::env(REPORTS_DIR)/ci_check_grid_$net.rpt} message]} {
        lappend failures "supply $net: $message"
    }
}

set report [open $::env(REPORTS_DIR)/ci_check_$mode.txt w]
foreach line $notes {
    puts $report "note: $line"
}
foreach line $failures {
    puts $report "FAIL $line"
}
puts $report [expr {[llength $failures] ? "ci check ($mode): [llength $failures] failures" : "ci check ($mode): pass"}]
close $report
if {[llength $failures]} {
    error "ci check ($mode): [llength $failures] failures"
}
