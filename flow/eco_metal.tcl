# Metal-only ECO, first stage: spare gates of the routed database connected in place of their ties.
# No cell is added, removed, moved or resized, and the fill stays.

set ::clock_tree_built 1
source flow/corners.tcl
source flow/eco_lib.tcl
source $::env(ECO_SPARE_TCL)
set_thread_count $::env(ROUTE_THREADS)
set reports $::env(REPORTS_DIR)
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

# The changed nets lose their wires, and are routed in a session of their own with every other
# net held (flow/eco_metal_route.tcl)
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
close $summary
save_stage
