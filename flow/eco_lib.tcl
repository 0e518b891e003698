# Procs of the spare stage and of the ECO stages on a placed or routed database

proc eco_inst {inst} {
    if {[string match "_*_p_odb__dbInst" $inst]} {
        return $inst
    }
    set found [[ord::get_db_block] findInst $inst]
    if {$found eq "NULL"} {
        error "eco: no instance $inst"
    }
    return $found
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Cells that only pass a signal on, which the clock trees and the scan paths hold
proc eco_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc eco_clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [eco_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm ""
        foreach name {CLK A} {
            set pin [$inst findITerm $name]
            if {$pin ne "NULL"} {
                set iterm $pin
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

proc eco_leaf_net {x y candidates} {
    set block [ord::get_db_block]
    set best ""
    set best_distance ""
    foreach name $candidates {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_leaf_net: no net $name"
        }
        set driver [eco_driver $net]
        if {$driver eq ""} {
            continue
        }
        lassign [eco_centre [$driver getInst]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

# A leaf belongs to a region's tree when its buffer hangs, through buffers alone, from a clock port
# or a regional gate. A buffer below a local gate copy is gated by that gate's own enable.
proc eco_region_leaves {patterns {port ""}} {
    set block [ord::get_db_block]
    set regional [expr {[info exists ::env(CTS_REGIONAL_GATES)] ? $::env(CTS_REGIONAL_GATES) : "u_idle.u_cg_*"}]
    set seen {}
    set leaves {}
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set name [$inst getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
                break
            }
        }
        if {!$match} {
            continue
        }
        set net [$clock getNet]
        set net_name [$net getName]
        if {[dict exists $seen $net_name]} {
            continue
        }
        dict set seen $net_name 1

        set driver [eco_driver $net]
        if {$driver eq "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set source [$driver getInst]
        set ungated 0
        for {set depth 0} {$depth < 32} {incr depth} {
            set input [$source findITerm A]
            if {$input eq "NULL" || ![eco_repeater $source]} {
                set ungated [string match $regional [$source getName]]
                break
            }
            set upper [$input getNet]
            if {$upper eq "NULL"} {
                break
            }
            if {[llength [$upper getBTerms]]} {
                set ungated 1
                break
            }
            set upper_driver [eco_driver $upper]
            if {$upper_driver eq ""} {
                break
            }
            set source [$upper_driver getInst]
        }
        if {!$ungated} {
            continue
        }
        if {$port ne "" && [eco_clock_port $clock] ne $port} {
            continue
        }
        lappend leaves $net_name
    }
    return $leaves
}

proc eco_gate_leaves {gate_name} {
    set block [ord::get_db_block]
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL" || [$gate findITerm GCLK] eq "NULL"} {
        error "eco_gate_leaves: $gate_name is no clock gate"
    }
    set prefix "${gate_name}_copy"
    set length [string length $prefix]
    set leaves {}
    foreach inst [concat [list $gate] [$block getInsts]] {
        set name [$inst getName]
        if {$inst ne $gate && !([string equal -length $length $prefix $name] && [string is digit -strict [string range $name $length end]])} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL" && [$net getName] ni $leaves} {
            lappend leaves [$net getName]
        }
    }
    return $leaves
}

# Scan path

proc eco_synchronizer_stage {inst} {
    return [string match "*stage_q*" [$inst getName]]
}

proc eco_scan_flop {inst} {
    return [string match "SDF*" [[$inst getMaster] getName]]
}

# The scan flop or input port ahead of a scan flop, back through the buffers of its scan input
proc eco_scan_previous {flop} {
    set net [[$flop findITerm SI] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [eco_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[eco_scan_flop $inst]} {
            return $inst
        }
        if {![eco_repeater $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The scan flop after a net, through up to eight levels of buffers, or else the output ports that
# the net reaches. The last flop of a chain can drive a functional port beside its scan output.
proc eco_scan_next {net} {
    set ports {}
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set following {}
        foreach current $frontier {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend ports [$bterm getName]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" && [eco_scan_flop $inst]} {
                    return $inst
                }
                if {$pin eq "A" && [eco_repeater $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend following [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $following
    }
    return $ports
}

# Last flop of the chain that a scan flop is on, or "" when the chain does not reach a port. The
# flops passed on the way are left in the variable named by visited.
proc eco_scan_last {flop {visited ""}} {
    if {$visited ne ""} {
        upvar 1 $visited seen
    }
    set seen {}
    while {![dict exists $seen $flop]} {
        dict set seen $flop 1
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set next [eco_scan_next $net]
        if {$next eq ""} {
            return ""
        }
        if {![string match "_*_p_odb__dbInst" $next]} {
            return $flop
        }
        set flop $next
    }
    return ""
}

# The new flop goes in front of the nearest chained flop of its clock that allows it, taken first
# from the flops on its own leaf net: a neighbour on another leaf, such as one behind a local gate,
# can see the clock tens of ps apart, and its scan path then misses hold. A chain must not end on a
# synchronizer stage, and the two stages of a synchronizer stay next to each other.
proc eco_stitch_flop {flop} {
    set block [ord::get_db_block]
    set flop [eco_inst $flop]
    set name [$flop getName]
    if {![eco_scan_flop $flop]} {
        error "eco_stitch_flop: $name is no scan flop"
    }
    if {[[$flop findITerm SI] getNet] ne "NULL"} {
        error "eco_stitch_flop: $name is on a chain already"
    }
    set port [eco_clock_port [$flop findITerm CLK]]
    if {$port eq ""} {
        error "eco_stitch_flop: $name has no clock from a port"
    }

    lassign [eco_centre $flop] x y
    set leaf [[$flop findITerm CLK] getNet]
    set candidates {}
    foreach inst [$block getInsts] {
        if {$inst eq $flop || ![eco_scan_flop $inst] || [[$inst findITerm SI] getNet] eq "NULL"} {
            continue
        }
        lassign [eco_centre $inst] inst_x inst_y
        set other_leaf [expr {[[$inst findITerm CLK] getNet] ne $leaf}]
        lappend candidates [list [expr {$other_leaf * 1000000000 + abs($inst_x - $x) + abs($inst_y - $y)}] $inst]
    }

    set ends {}
    set refused {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        set next [lindex $candidate 1]
        if {[eco_clock_port [$next findITerm CLK]] ne $port} {
            continue
        }
        set previous [eco_scan_previous $next]
        if {[string match "_*_p_odb__dbInst" $previous] && [eco_synchronizer_stage $previous] && [eco_synchronizer_stage $next]} {
            puts "eco_stitch_flop: $name not put between the synchronizer stages [$previous getName] and [$next getName]"
            continue
        }
        if {![dict exists $ends $next]} {
            set last [eco_scan_last $next visited]
            foreach inst [dict keys $visited] {
                dict set ends $inst $last
            }
            if {$last eq ""} {
                puts "eco_stitch_flop: the chain of [$next getName] does not reach a scan output"
            } elseif {[eco_synchronizer_stage $last] && ![dict exists $refused $last]} {
                dict set refused $last 1
                puts "eco_stitch_flop: $name kept off the chain that ends on the synchronizer stage [$last getName]"
            }
        }
        set last [dict get $ends $next]
        if {$last eq "" || [eco_synchronizer_stage $last]} {
            continue
        }

        set output [$flop findITerm QN]
        set output_net [$output getNet]
        if {$output_net eq "NULL"} {
            set output_net [odb::dbNet_create $block "${name}_scan_q"]
            $output connect $output_net
        }
        set scan_in [$next findITerm SI]
        set scan_in_net [$scan_in getNet]
        $scan_in disconnect
        [$flop findITerm SI] connect $scan_in_net
        $scan_in connect $output_net
        [$flop findITerm SE] connect [[$next findITerm SE] getNet]
        return [$next getName]
    }
    error "eco_stitch_flop: no chain of $port can take $name"
}

# Legal sites for the new instances alone; every other instance is held fixed (FIRM) meanwhile.
proc eco_legalize {insts} {
    set block [ord::get_db_block]
    set new {}
    foreach inst $insts {
        dict set new [eco_inst $inst] 1
    }
    set kept {}
    foreach inst [$block getInsts] {
        if {[dict exists $new $inst]} {
            continue
        }
        set status [$inst getPlacementStatus]
        lappend kept [list $inst $status [$inst getLocation] [$inst getOrient]]
        if {[$inst isPlaced] && ![$inst isFixed]} {
            $inst setPlacementStatus FIRM
        }
    }

    set failed [catch {detailed_placement} message]
    foreach record $kept {
        lassign $record inst status
        if {[$inst getPlacementStatus] ne $status} {
            $inst setPlacementStatus $status
        }
    }
    if {$failed} {
        error "eco_legalize: detailed placement failed: $message"
    }

    set moved {}
    foreach record $kept {
        lassign $record inst status location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved [$inst getName]
        }
    }
    if {[llength $moved]} {
        error "eco_legalize: [llength $moved] instances moved, among them [lrange $moved 0 4]"
    }
    foreach inst [dict keys $new] {
        if {![$inst isPlaced]} {
            error "eco_legalize: [$inst getName] found no place"
        }
    }
}

# Pins of every signal net, to find the nets that a stage changes
proc eco_net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend list [$bterm getName]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# Nets that are new, gone, or have other pins or a moved cell since the record was taken
proc eco_changed_nets {before} {
    set after [eco_net_pins]
    set changed {}
    dict for {name list} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $list} {
            lappend changed $name
        }
    }
    dict for {name list} $before {
        if {![dict exists $after $name]} {
            lappend changed $name
        }
    }
    return $changed
}

proc eco_write_touched {file names} {
    set out [open $file w]
    foreach name [lsort -unique $names] {
        puts $out $name
    }
    close $out
}

# Boxes of the router's violation report, in DBU
proc eco_drc_boxes {report} {
    set boxes {}
    if {![file exists $report]} {
        return $boxes
    }
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $::dbu)}}]
        }
    }
    close $channel
    return $boxes
}

# Signal nets with a pin on a cell within reach of a box, so that a violation is routed again
# with its neighbours
proc eco_nets_near {boxes reach} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x1 y1 x2 y2
            if {[$box xMax] >= $x1 - $reach && [$box xMin] <= $x2 + $reach && [$box yMax] >= $y1 - $reach && [$box yMin] <= $y2 + $reach} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND CLOCK}} {
                        dict set names [[$iterm getNet] getName] 1
                    }
                }
                break
            }
        }
    }
    return [dict keys $names]
}

# Detailed routes of the nets without wires. Where the router leaves a violation, or reaches a pin
# with M1 from both sides of a part one track wide (see check_pin_crossings), the wires of every
# signal net with a pin within 0.5 um come off and are routed again, then within 1 and 2 um, before
# the stage stops. Wider rounds took off hundreds of nets and left the router thousands of faults.
# The router's call, and a second one that goes on from its wires where the first left violations,
# before any wire is taken off. In run r10's repair stage a call left one short in the matcher, and
# taking off the nets within 0.5 um of it ended with 1,501 violations on M1, whose clearing took
# 10,922 nets off and rerouted 9,266, over the ECO's goal of 5,000.
proc eco_route_details {drc_report} {
    route_details $drc_report
    set left [llength [eco_drc_boxes $drc_report]]
    if {$left} {
        puts "eco_route_nets: $left violations, the route goes on from its wires"
        route_details $drc_report
    }
}

proc eco_route_nets {drc_report crossings_report} {
    set block [ord::get_db_block]
    eco_route_details $drc_report
    foreach reach {0.5 1 2} {
        set boxes [eco_drc_boxes $drc_report]
        foreach pin [pin_crossings] {
            lassign $pin name x y
            set point [list [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]
            lappend boxes [concat $point $point]
        }
        if {![llength $boxes]} {
            break
        }
        set names [eco_nets_near $boxes [expr {round($reach * $::dbu)}]]
        puts "eco_route_nets: [llength $boxes] violations, the [llength $names] nets within $reach um routed again"
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        eco_route_details $drc_report
    }
    set left [llength [eco_drc_boxes $drc_report]]
    if {$left} {
        error "eco_route_nets: the router leaves $left violations, see $drc_report"
    }
    check_pin_crossings $crossings_report
}
