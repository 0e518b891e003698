# Session set-up of the stages from the clock tree on, timed at the slow and fast corners

foreach lib [concat $::env(LIB_SLOW) $::env(LIB_FAST) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# The port budgets follow the tree once it stands: stages after the tree set the flag before this file.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Both modes are timed and repaired together: shift keeps reset and test paths that mission mode
# cuts by case analysis. Each scene has a mode of its own, because a port budget counts from the
# register that at_mean_arrival finds nearest the mean, and that register is not the same at the
# slow and the fast corner. Sign-off times each corner in a session of its own.
set scene_modes {
    slow       {func_slow  SDC_FILE       LIB_SLOW}
    fast       {func_fast  SDC_FILE       LIB_FAST}
    shift_slow {shift_slow SHIFT_SDC_FILE LIB_SLOW}
    shift_fast {shift_fast SHIFT_SDC_FILE LIB_FAST}
}
set scenes [dict keys $scene_modes]
dict for {scene setup} $scene_modes {
    lassign $setup mode sdc libs
    set_mode $mode
    define_scene $scene -mode $mode -liberty [concat $::env($libs) $::env(ADDITIONAL_LIBS)]
}

# at_mean_arrival ranks the registers over every scene of the session. While one mode is read, the
# clocks of the others are ideal, which gives every register the same arrival in their scenes, so
# each mode takes the register nearest the mean at its own corner, as sign-off does.
proc ideal_clocks {mode} {
    set_mode $mode
    set clocks [all_clocks]
    if {[llength $clocks]} {
        unset_propagated_clock $clocks
    }
}

proc read_constraints {} {
    set modes [lmap setup [dict values $::scene_modes] {lindex $setup 0}]
    foreach mode $modes {
        ideal_clocks $mode
    }
    dict for {scene setup} $::scene_modes {
        lassign $setup mode sdc
        read_sdc -mode $mode $::env($sdc)
        ideal_clocks $mode
    }
    if {$::clock_tree_built} {
        foreach mode $modes {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func_slow
}
read_constraints
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

proc set_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(CLOCK_TRUNK_LAYERS)
}
set_layers

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# Detailed routing of the signal nets, with the vias on M1 kept inside the pins of the cells
proc route_details {drc_report} {
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) -verbose 1
}

# M1 of a net's wires, patches and vias, as {x1 y1 x2 y2}
proc m1_boxes {net layer shapes shape} {
    set boxes {}
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        } elseif {[$shape getTechLayer] eq $layer} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}

# Whether wire lies beyond both long sides of a pin rectangle one track wide, over a common stretch
# of half a track or more that the pin's other rectangles leave free
proc crossed {rect others boxes} {
    lassign $rect x1 y1 x2 y2
    if {$x2 - $x1 < $y2 - $y1} {
        set turn {{box} {lassign $box a b c d; list $b $a $d $c}}
        set rect [apply $turn $rect]
        set others [lmap box $others {apply $turn $box}]
        set boxes [lmap box $boxes {apply $turn $box}]
        lassign $rect x1 y1 x2 y2
    }
    set above {}
    set below {}
    foreach box $boxes {
        lassign $box a b c d
        if {$a >= $x2 || $c <= $x1 || $b > $y2 || $d < $y1} {
            continue
        }
        set stretch [list [expr {max($a, $x1)}] [expr {min($c, $x2)}]]
        if {$d > $y2} {
            lappend above $stretch
        }
        if {$b < $y1} {
            lappend below $stretch
        }
    }
    foreach up $above {
        foreach down $below {
            set low [expr {max([lindex $up 0], [lindex $down 0])}]
            set high [expr {min([lindex $up 1], [lindex $down 1])}]
            foreach other $others {
                lassign $other a b c d
                if {$b <= $y1 && $d >= $y2 && $a < $high && $c > $low} {
                    if {$a <= $low} {
                        set low [expr {max($low, $c)}]
                    } elseif {$c >= $high} {
                        set high [expr {min($high, $a)}]
                    }
                }
            }
            if {$high - $low >= ($y2 - $y1) / 2} {
                return 1
            }
        }
    }
    return 0
}

# Pins whose own net has M1 on both sides of a part of the pin one track wide, as {pin x y}
proc pin_crossings {} {
    set layer [$::tech findRoutingLayer 1]
    set width [$layer getWidth]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set found {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set boxes [m1_boxes $net $layer $shapes $shape]
        if {![llength $boxes]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set rects {}
            foreach geometry [$iterm getGeometries] {
                lassign $geometry rect_layer rect
                if {$rect_layer eq $layer} {
                    lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
            foreach rect $rects {
                lassign $rect x1 y1 x2 y2
                if {min($x2 - $x1, $y2 - $y1) != $width || max($x2 - $x1, $y2 - $y1) <= $width} {
                    continue
                }
                if {[crossed $rect [lsearch -all -inline -not -exact $rects $rect] $boxes]} {
                    lappend found [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [microns $x1] [microns $y1]]
                    break
                }
            }
        }
    }
    return $found
}

# The kit's DRC deck wants each contact (V0) exactly as wide as its M1 across the M1 (rule
# V0.M1.AUX.3). Under a part of a pin one track wide that holds while the net's M1 stays on one side
# of the part, so the stage stops, with the layout written beside its own, on any pin reached from
# both sides.
proc check_pin_crossings {file} {
    set found [pin_crossings]
    set channel [open $file w]
    puts $channel "[llength $found] pins reached with M1 from both sides of a part one track wide"
    foreach pin $found {
        puts $channel [format "%s at %.3f %.3f um" {*}$pin]
    }
    close $channel
    if {[llength $found]} {
        write_db $::env(STAGE_OUT)_crossed.odb
        write_def $::env(STAGE_OUT)_crossed.def
        error "[llength $found] pins reached with M1 from both sides of a part one track wide, see $file"
    }
}

proc save_stage {} {
    write_db $::env(STAGE_OUT).odb
    write_def $::env(STAGE_OUT).def
}

# Worst setup and hold slack and total negative slack of each clock and bound group at each scene, in ps
proc slack_table {file title} {
    set channel [open $file a]
    puts $channel "$title"
    puts $channel [format "%-12s %-10s %10s %12s %10s %12s" group scene setup_wns setup_tns hold_wns hold_tns]
    foreach group [concat [lsort [lmap clock [all_clocks] {get_name $clock}]] {asynchronous {path delay}}] {
        foreach scene $::scenes {
            set row {}
            foreach kind {max min} {
                set paths [find_timing_paths -path_group $group -path_delay $kind -corner $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
                set total 0.0
                foreach path $paths {
                    set total [expr {$total + [get_property $path slack]}]
                }
                set worst [lindex [find_timing_paths -path_group $group -path_delay $kind -corner $scene] 0]
                if {$worst eq ""} {
                    lappend row - -
                } else {
                    lappend row [format %.1f [get_property $worst slack]] [format %.1f $total]
                }
            }
            puts $channel [format "%-12s %-10s %10s %12s %10s %12s" [string map {" " _} $group] $scene {*}$row]
        }
    }
    puts $channel ""
    close $channel
}

# Extracted parasitics, read back for each corner so that both are annotated. The port budgets are
# read again on the extracted wires, since the register nearest the mean moves with them.
proc extracted_timing {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach scene $::scenes {
        read_spef -corner $scene $spef
    }
    read_constraints
}

# Sinks of a tree: follow buffers down from a net to the pins that they clock. With through_gates,
# the local clock gates below the net are followed too, and their registers count as sinks.
proc tree_sinks {net_name {through_gates 0}} {
    set sinks {}
    set nets [list [$::block findNet $net_name]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {$through_gates && [string match $::env(CTS_GATE_MASTER) $master]} {
                    lappend next [[$inst findITerm GCLK] getNet]
                } else {
                    lappend sinks $iterm
                }
            }
        }
        set nets $next
    }
    return $sinks
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc branch_sinks {branch} {
    return [lmap iterm [tree_sinks [lindex [dict get $::branches $branch] 1] 1] {iterm_name $iterm}]
}

# Latency of each branch's sinks at each corner, from the clock's pin: least, mean, most and skew
proc latency_table {file title} {
    set channel [open $file a]
    puts $channel $title
    puts $channel [format "%-8s %-14s %6s %-6s %8s %8s %8s %8s %8s" clock branch sinks corner earliest late_min late_mean late_max skew]
    foreach {clock names} {core_clk {free dir_a dir_b match stats} tx_clk {tx_south_east tx_north_west}} {
        set whole {}
        foreach branch $names {
            set pins [branch_sinks $branch]
            foreach corner {slow fast} {
                set earliest 1e9
                set lates {}
                foreach pin $pins {
                    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
                    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                        set earliest [expr {min($earliest, $early)}]
                        lappend lates $late
                    }
                }
                set late_min [tcl::mathfunc::min {*}$lates]
                set late_max [tcl::mathfunc::max {*}$lates]
                set late_mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
                puts $channel [format "%-8s %-14s %6d %-6s %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $branch [llength $pins] $corner \
                    $earliest $late_min $late_mean $late_max [expr {$late_max - $late_min}]]
                dict lappend whole $corner $late_min $late_max
            }
        }
        dict for {corner values} $whole {
            set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
            puts $channel [format "%-8s %-14s %6s %-6s %44s %8.1f" $clock all "" $corner "" $spread]
        }
    }
    puts $channel ""
    close $channel
}

# Branches of the planned trees, found again by the names that the clock tree stage gave them
proc find_branches {} {
    set ::branches {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match $::env(CTS_GATE_MASTER) $master] && [string match $::env(CTS_REGIONAL_GATES) $name]} {
            set branch [string range [lindex [split $name .] 1] 5 end]
            dict set ::branches $branch [list $name [[[$inst findITerm GCLK] getNet] getName]]
            continue
        }
        foreach {branch stem} {free core_clk_free tx_south_east tx_clk_se tx_north_west tx_clk_nw} {
            if {[regexp "^${stem}\[0-9\]*\$" $name]} {
                dict set ::branches $branch [list $name [[[$inst findITerm Y] getNet] getName]]
            }
        }
    }
}
