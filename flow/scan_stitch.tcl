source flow/common.tcl

# Clock domain of a register: follow its clock pin back through buffers, inverters and clock gates to a port
proc clock_source {iterm} {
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
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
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

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match "SDF*" [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "scan flop [$inst getName] has no clock from a port"
    }
    dict lappend domains $clock $inst
}
set plan $::env(SCAN_CHAIN_CLOCKS)
dict for {clock flops} $domains {
    if {$clock ni $plan} {
        error "clock $clock reaches [llength $flops] scan flops but has no chain"
    }
}

# Chains of one clock split its flops into strips by x; each chain runs north up the west half of its
# strip and back south down the east half, so that it starts and ends near the south edge.
set chains {}
foreach clock [lsort -unique $plan] {
    set indexes [lsearch -all $plan $clock]
    set flops [lsort -integer -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} [dict get $domains $clock]]
    set count [llength $indexes]
    set total [llength $flops]
    for {set part 0} {$part < $count} {incr part} {
        set strip [lrange $flops [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set by_y {apply {{a b} {expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}}}}
        set up [lsort -command $by_y [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -decreasing -command $by_y [lrange $strip $half end]]
        dict set chains [lindex $indexes $part] [concat $up $down]
    }
}

# A chain never ends on a synchronizer stage, whose output would then reach a scan port.
proc synchronizer_stage {inst} {
    return [string match "*stage_q*" [$inst getName]]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
dict for {index flops} $chains {
    set last [expr {[llength $flops] - 1}]
    while {$last > 0 && [synchronizer_stage [lindex $flops $last]]} {
        incr last -1
    }
    if {[synchronizer_stage [lindex $flops $last]]} {
        error "chain $index holds only synchronizer stages"
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
            $output connect $previous
        }
    }

    # The scan output: the port buffer that held it low now takes the chain's last output.
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set tie ""
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq [$buffer_master getName]} {
        set input [[$driver getInst] findITerm A]
        set tie [$input getNet]
        $input disconnect
        $input connect $previous
    } else {
        if {$driver ne ""} {
            set tie $port_net
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        lassign [centre [lindex $flops end]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
    }
    if {$tie ne "" && $tie ne "NULL" && [$tie getITermCount] == 1} {
        set tie_cell [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $tie_cell
        odb::dbNet_destroy $tie
    }

    set clock [clock_source [[lindex $flops 0] findITerm CLK]]
    puts [format "scan chain %2d: %s, %d flops" $index $clock [llength $flops]]
}

set open 0
foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open
    }
}
if {$open} {
    error "$open scan flops are left out of the chains"
}

global_connect
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(STAGE_OUT).v
save_stage
