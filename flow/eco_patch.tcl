# Functional ECO, first stage: the changed cones of the new netlist go into the routed database,
# the gates that no longer drive anything are swept, and new and spare cells are placed.

source flow/common.tcl
source flow/eco_lib.tcl
source $::env(ECO_CONES_TCL)
set reports $::env(REPORTS_DIR)
set patch_summary [open $reports/eco_patch.txt w]

# The database keeps the brackets of a name escaped, as the netlist reader stored them, so new names
# take the same form and every view spells them alike.
proc db_name {name} {
    return [string map {"\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"} $name]
}

# Start cells as they stand, and each net's pins, so that every net the stage changes is known
set start_count [llength [$block getInsts]]
set before [eco_net_pins]

# Cone cells and the new registers, with their nets
set new_cells {}
foreach item $eco_cells {
    lassign $item name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_patch: no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco_patch: $name is in the database already"
    }
    lappend new_cells [odb::dbInst_create $block $master [db_name $name]]
}
set new_flops {}
foreach item $eco_flops {
    lassign $item name master_name twins
    lappend new_flops [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] [db_name $name]]
}
foreach item $eco_nets {
    set name [lindex $item 0]
    if {[$block findNet $name] ne "NULL"} {
        error "eco_patch: net $name is in the database already"
    }
    odb::dbNet_create $block [db_name $name]
}

# A leaf of a cone is a register's output, a port or a constant, as the database has it
proc port_nets {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco_patch: no port $name"
    }
    # The port's net and every net behind buffers on it, so that a new load takes the nearest
    set nets [list [$bterm getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc leaf_net {ref} {
    set block [ord::get_db_block]
    lassign [split $ref :] kind
    switch $kind {
        new {
            return [$block findNet [db_name [string range $ref 4 end]]]
        }
        reg {
            set pin [lindex [split $ref :] end]
            set inst_name [string range $ref 4 end-[expr {[string length $pin] + 1}]]
            set inst [eco_inst $inst_name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco_patch: $inst_name has no pin $pin"
            }
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $block [db_name "${inst_name}_$pin"]]
            }
            return [$iterm getNet]
        }
    }
    return ""
}

# Connections whose leaf is a port or a constant wait for the cells' places
set deferred {}
foreach item $eco_pins {
    lassign $item name pin ref
    set iterm [[eco_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_patch: $name has no pin $pin"
    }
    set net [leaf_net $ref]
    if {$net eq ""} {
        lappend deferred [list $iterm $ref]
    } else {
        $iterm connect $net
    }
}

# Changed endpoints: a register's input, or a clock gate's enable with every copy of the gate
set swept_from {}
set endpoint_count 0
foreach item $eco_endpoints {
    lassign $item name pin ref
    set targets [list [eco_inst $name]]
    if {[string match "ICG*" [[[lindex $targets 0] getMaster] getName]]} {
        # Copies of the gate from the clock tree stage, named as the database keeps names
        set prefix "[db_name $name]_copy"
        foreach inst [$block getInsts] {
            if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
                lappend targets $inst
            }
        }
        if {[llength $targets] < 2} {
            error "eco_patch: clock gate $name has no copies in the database"
        }
    }
    set net [leaf_net $ref]
    foreach inst $targets {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            lappend swept_from $old
        }
        $iterm disconnect
        $iterm connect $net
        incr endpoint_count
    }
}
puts $patch_summary "endpoints reconnected: $endpoint_count pins of [llength $eco_endpoints] endpoints"

# Sweep: a gate whose outputs reach nothing goes, and so, in turn, do the gates behind it
proc sinks {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
set removed {}
set work $swept_from
while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[sinks $net]} {
        continue
    }
    set driver [eco_driver $net]
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram|TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sinks [$iterm getNet]]} {
            set busy 1
        }
    }
    if {$busy} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed [list [$inst getName] $master]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend swept_from [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
        lappend work $input
    }
}
set nets_removed 0
foreach net [lsort -unique $swept_from] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr nets_removed
    }
}
puts $patch_summary "swept: [llength $removed] cells, $nets_removed nets"
set swept_file [open $reports/eco_swept.tsv w]
foreach item $removed {
    puts $swept_file [join $item \t]
}
close $swept_file

# Rough places: each new cell at the mean of the cells it connects to, new ones included, with
# the start cells held where they are
remove_fillers
set anchors {}
set neighbours {}
set new_set {}
foreach inst [concat $new_cells $new_flops] {
    dict set new_set $inst 1
}
foreach inst [dict keys $new_set] {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst} {
                lappend list $other_inst
            }
        }
    }
    dict set neighbours $inst $list
}
set places {}
foreach inst [dict keys $new_set] {
    dict set places $inst [list 0 0 0]
}
for {set round 0} {$round < 12} {incr round} {
    set next {}
    foreach inst [dict keys $new_set] {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [dict get $neighbours $inst] {
            if {[dict exists $new_set $other]} {
                lassign [dict get $places $other] x y known
                if {!$known} {
                    continue
                }
            } else {
                lassign [eco_centre $other] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} {
            dict set next $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] 1]
        } else {
            dict set next $inst [dict get $places $inst]
        }
    }
    set places $next
}
foreach inst [dict keys $new_set] {
    lassign [dict get $places $inst] x y known
    if {!$known} {
        error "eco_patch: [$inst getName] connects to no placed cell"
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Ports and constants, from the nearest net of the port's buffer tree or a tie cell beside the pin
set tie_count 0
foreach item $deferred {
    lassign $item iterm ref
    lassign [eco_centre [$iterm getInst]] x y
    lassign [split $ref :] kind value
    if {$kind eq "port"} {
        $iterm connect [$block findNet [eco_leaf_net $x $y [lmap net [port_nets $value] {$net getName}]]]
    } elseif {$kind eq "const"} {
        set tie_master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] "eco1_tie_$tie_count"]
        set tie_net [odb::dbNet_create $block "eco1_tie_$tie_count"]
        [$tie findITerm [expr {$value ? "H" : "L"}]] connect $tie_net
        $iterm connect $tie_net
        $tie setLocation [expr {int($x)}] [expr {int($y)}]
        $tie setPlacementStatus PLACED
        lappend new_cells $tie
        incr tie_count
    } else {
        error "eco_patch: leaf $ref of [[$iterm getInst] getName] is of no known kind"
    }
}

# Legal places for the new cells, then each new register on a leaf of its clock and in a chain
eco_legalize [concat $new_cells $new_flops]
set stitched {}
foreach item $eco_flops {
    lassign $item name master_name twins
    set flop [eco_inst $name]
    lassign [eco_centre $flop] x y
    set candidates {}
    foreach twin $twins {
        set twin_inst [$block findInst $twin]
        if {$twin_inst ne "NULL" && [string match "SDF*" [[$twin_inst getMaster] getName]]} {
            lappend candidates [[[$twin_inst findITerm CLK] getNet] getName]
        }
    }
    if {![llength $candidates]} {
        error "eco_patch: no register of the clock of $name is left in the database"
    }
    [$flop findITerm CLK] connect [$block findNet [eco_leaf_net $x $y [lsort -unique $candidates]]]
    lappend stitched [list $name [[[$flop findITerm CLK] getNet] getName] [eco_stitch_flop $flop]]
}
set flops_file [open $reports/eco_new_flops.tsv w]
foreach item $stitched {
    puts $flops_file [join $item \t]
}
close $flops_file

# Spare cells, then fill and supplies
source flow/eco_spares.tcl
filler_placement $::env(FILL_CELLS)
global_connect

puts $patch_summary "cells added: [llength $new_cells] gates and ties, [llength $new_flops] registers"
puts $patch_summary "start cells: $start_count, now [llength [$block getInsts]]"
set touched [eco_changed_nets $before]
puts $patch_summary "nets changed: [llength $touched]"
close $patch_summary
eco_write_touched $::env(STAGE_OUT).touched $touched
save_stage
