# Spare cells for metal-only fixes, placed in groups over each region once the fillers are out

# Settings: SPARE_* in flow/settings.mk

source [file join [file dirname [info script]] eco_lib.tcl]

foreach name {SPARE_REGIONS SPARE_GROUPS_PER_REGION SPARE_GROUP_CELLS SPARE_GROUP_FLOPS SPARE_FLOP_CELL SPARE_TIE_CELL} {
    if {![info exists ::env($name)]} {
        error "eco_spares: $name is not set"
    }
}
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc spare_master {name} {
    set master [$::spare_db findMaster $name]
    if {$master eq "NULL"} {
        error "eco_spares: no master $name"
    }
    return $master
}

# Gate masters of each flavour, checked against the cells kept out of the flow
set gate_mix {}
foreach item $::env(SPARE_GROUP_CELLS) {
    lassign [split $item :] cell count
    lappend gate_mix $cell $count
}
foreach flavour {L R} {
    foreach cell [concat [dict keys $gate_mix] [list $::env(SPARE_TIE_CELL)]] {
        set name ${cell}_ASAP7_75t_$flavour
        spare_master $name
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                error "eco_spares: $name is a cell kept out of the flow ($pattern)"
            }
        }
    }
}
set flop_master [spare_master $::env(SPARE_FLOP_CELL)]

# Cells of each region before the spares go in
set region_patterns {}
foreach item $::env(SPARE_REGIONS) {
    lassign [split $item :] region patterns
    dict set region_patterns $region [split $patterns ,]
}
set region_cells {}
foreach inst [$spare_block getInsts] {
    set name [$inst getName]
    dict for {region patterns} $region_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict lappend region_cells $region $inst
                break
            }
        }
    }
}

# The clock port of each region's own tree, and the leaves of that tree that no local gate drives
# (eco_region_leaves). A spare flop on a leaf behind a local gate, such as a FIFO entry's, would
# clock only when that entry is written, and be of no use to a later fix.
set region_port {}
set region_leaves {}
proc spare_region_leaves {region} {
    if {![dict exists $::region_leaves $region]} {
        set loads {}
        foreach leaf [eco_region_leaves [dict get $::region_patterns $region]] {
            set net [$::spare_block findNet $leaf]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    dict lappend loads [eco_clock_port $iterm] $leaf
                    break
                }
            }
        }
        # The port that clocks most of the region's leaves is the one of its own tree.
        set port ""
        dict for {candidate nets} $loads {
            if {$port eq "" || [llength $nets] > [llength [dict get $loads $port]]} {
                set port $candidate
            }
        }
        if {$port eq ""} {
            error "eco_spares: region $region has no clock leaf free of local gates"
        }
        dict set ::region_leaves $region [dict get $loads $port]
        dict set ::region_port $region $port
        puts "eco_spares: $region spare flops on $port, [llength [dict get $loads $port]] leaf nets"
    }
    return [dict get $::region_leaves $region]
}

# Groups on a grid over each region's cells, each at the cell nearest its grid point. A group's
# flops, with a tie cell of their own, go beside the driver of the nearest free leaf that no other
# group's flops took yet, so that their clock wire stays short: in run r9 the flops sat with the
# gates and took the leaf of the nearest chained flop, which ran 40 to 100 um to some of them and
# over the clock slew limit, and was in most groups a leaf behind a local gate.
set leaf_uses {}
set spares {}
set groups {}
foreach item $::env(SPARE_GROUPS_PER_REGION) {
    lassign [split $item :] region count
    if {![dict exists $region_cells $region]} {
        error "eco_spares: region $region has no cells"
    }
    set cells [dict get $region_cells $region]

    set flavours {L 0 R 0}
    set points {}
    foreach inst $cells {
        if {[regexp {_ASAP7_75t_([LR])$} [[$inst getMaster] getName] -> flavour]} {
            dict incr flavours $flavour
        }
        lappend points [concat [eco_centre $inst] [list $inst]]
    }
    set flavour [expr {[dict get $flavours L] > [dict get $flavours R] ? "L" : "R"}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_min, 1)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_min, 1)}]
    set columns [expr {max(1, round(sqrt($count * double($width) / $height)))}]
    set rows [expr {int(ceil($count / double($columns)))}]
    set total [expr {$columns * $rows}]

    set tie_master [spare_master $::env(SPARE_TIE_CELL)_ASAP7_75t_$flavour]
    for {set group 0} {$group < $count} {incr group} {
        set cell_index [expr {$group * $total / $count}]
        set grid_x [expr {$x_min + ($cell_index % $columns + 0.5) * $width / $columns}]
        set grid_y [expr {$y_min + ($cell_index / $columns + 0.5) * $height / $rows}]
        set anchor ""
        set best ""
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $grid_x) + abs([lindex $point 1] - $grid_y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set anchor [lindex $point 2]
            }
        }
        lassign [$anchor getLocation] x y
        set fence [$anchor getGroup]

        set prefix "spare_${region}_$group"
        set members {}
        set number 0
        set kinds [list tie $tie_master 1]
        foreach {cell cell_count} $gate_mix {
            lappend kinds gate [spare_master ${cell}_ASAP7_75t_$flavour] $cell_count
        }
        foreach {kind master cell_count} $kinds {
            for {set copy 0} {$copy < $cell_count} {incr copy} {
                set inst [odb::dbInst_create $spare_block $master "${prefix}_$number"]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                if {$fence ne "NULL"} {
                    $fence addInst $inst
                }
                lappend members [list $inst $kind]
                lappend spares $inst
                incr x [$master getWidth]
                incr number
            }
        }

        # The flops' leaf: the nearest driver among the leaves that the fewest groups took
        set leaves [spare_region_leaves $region]
        set fewest [tcl::mathfunc::min {*}[lmap leaf $leaves {expr {[dict exists $leaf_uses $leaf] ? [dict get $leaf_uses $leaf] : 0}}]]
        set free [lmap leaf $leaves {expr {([dict exists $leaf_uses $leaf] ? [dict get $leaf_uses $leaf] : 0) == $fewest ? $leaf : [continue]}}]
        lassign [eco_centre $anchor] anchor_x anchor_y
        set clock_net [eco_leaf_net $anchor_x $anchor_y $free]
        if {$clock_net eq ""} {
            error "eco_spares: no driven leaf for the flops of $prefix"
        }
        dict incr leaf_uses $clock_net
        set net [$spare_block findNet $clock_net]
        lassign [[[eco_driver $net] getInst] getLocation] x y
        set fence NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getGroup] ne "NULL"} {
                set fence [[$iterm getInst] getGroup]
                break
            }
        }
        set flop_kinds [list flop $flop_master $::env(SPARE_GROUP_FLOPS) flop_tie $tie_master 1]
        foreach {kind master cell_count} $flop_kinds {
            for {set copy 0} {$copy < $cell_count} {incr copy} {
                set inst [odb::dbInst_create $spare_block $master "${prefix}_$number"]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                if {$fence ne "NULL"} {
                    $fence addInst $inst
                }
                lappend members [list $inst $kind $clock_net]
                lappend spares $inst
                incr x [$master getWidth]
                incr number
            }
        }
        dict set groups $prefix [list $region $group $members]
    }
}

eco_legalize $spares

# Ties, clocks and scan
set report [open $::env(REPORTS_DIR)/eco_spares.tsv w]
puts $report [join {group region part cell master x_um y_um clock_net chain_neighbour} \t]
set enable_nets {}
set summary {}
dict for {prefix record} $groups {
    lassign $record region group members
    set tie_net [odb::dbNet_create $spare_block "${prefix}_tie_low"]
    set flop_tie_net [odb::dbNet_create $spare_block "${prefix}_flop_tie_low"]
    foreach member $members {
        lassign $member inst kind
        if {$kind in {tie flop_tie}} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect [expr {$kind eq "tie" ? $tie_net : $flop_tie_net}]
                }
            }
        }
    }
    set group_flops {}
    foreach member $members {
        lassign $member inst kind clock_net
        set neighbour -
        if {$kind eq "gate"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
        }
        if {$kind ne "flop"} {
            set clock_net -
        } else {
            [$inst findITerm D] connect $flop_tie_net
            [$inst findITerm CLK] connect [$spare_block findNet $clock_net]
            set neighbour [eco_stitch_flop $inst]
            lappend group_flops $inst

            # The scan enable comes from the net of the scan enable tree whose driver is nearest.
            # The chain neighbour's net can run far: one in the statistics starts 86 um away, and
            # two more loads at its far end took them over the slew limit.
            if {![llength $enable_nets]} {
                set found {}
                foreach cell [$spare_block getInsts] {
                    if {[eco_scan_flop $cell] && ![string match "spare_*" [$cell getName]]} {
                        set net [[$cell findITerm SE] getNet]
                        if {$net ne "NULL" && ![dict exists $found [$net getName]] && [eco_driver $net] ne ""} {
                            dict set found [$net getName] 1
                        }
                    }
                }
                set enable_nets [dict keys $found]
            }
            [$inst findITerm SE] disconnect
            [$inst findITerm SE] connect [$spare_block findNet [eco_leaf_net {*}[eco_centre $inst] $enable_nets]]
        }
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
        lassign [$inst getLocation] x y
        puts $report [join [list $group $region [expr {$kind in {flop flop_tie} ? "flops" : "gates"}] [$inst getName] [[$inst getMaster] getName] \
            [format %.3f [expr {$x / double($spare_dbu)}]] [format %.3f [expr {$y / double($spare_dbu)}]] $clock_net $neighbour] \t]
        dict incr summary "$region [[$inst getMaster] getName]"
    }
}
close $report
global_connect

# Count and mix by region
foreach region [dict keys $region_patterns] {
    set mix {}
    set count 0
    dict for {key number} $summary {
        lassign $key name master
        if {$name eq $region} {
            lappend mix "$master:$number"
            incr count $number
        }
    }
    puts "eco_spares: $region, $count cells: [join $mix { }]"
}
puts "eco_spares: [llength $spares] spare cells in [dict size $groups] groups"
