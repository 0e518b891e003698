source flow/corners.tcl

set die [$block getDieArea]
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set trunk_cell $::env(CTS_TRUNK_CELL)

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [microns $x] [microns $y]]
}

proc port_location {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc load_pins {net_name} {
    return [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
}

proc place_at {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

# Buffer after the driver of a net; returns the new instance, whose output net takes every load
proc buffer_net {net_name cell x y name} {
    set inst [insert_buffer -buffer_cell $cell -net $net_name -location [list $x $y] -buffer_name $name -net_name $name]
    return [$::block findInst [get_full_name $inst]]
}

proc buffer_loads {pins cell x y name} {
    set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name $name -net_name $name]
    return [$::block findInst [get_full_name $inst]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getNet] getName]
        }
    }
}

# Port buffers: the placed database has none, and sign-off asks for one at every port that switches.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

# SRAM clock pins off the gated nets until the tree stands
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_NAME)} {
        set iterm [$inst findITerm clk]
        dict set sram_clocks [$inst getName] [[$iterm getNet] getName]
        $iterm disconnect
    }
}
puts "cts: [dict size $sram_clocks] SRAM clock pins held out of the tree"

# Regional gates by name, and the local gates below them by their master
set gates {}
set local_gates {}
foreach inst [$block getInsts] {
    if {[string match $::env(CTS_GATE_MASTER) [[$inst getMaster] getName]]} {
        if {[string match $::env(CTS_REGIONAL_GATES) [$inst getName]]} {
            lappend gates $inst
        } else {
            lappend local_gates $inst
        }
    }
}
if {[llength $gates] != 4} {
    error "cts: [llength $gates] regional clock gates found, 4 expected"
}

# Local gates are the leaves of the trees above them. Each one is copied until every copy clocks at
# most a cluster of registers, split by halves of their spread, and each copy stands at the centre of
# its cluster and drives it directly. Copies take a stronger cell than the wrapper's, and their enable
# and test inputs are the original's.
set local_gate_master [[ord::get_db] findMaster $::env(CTS_LOCAL_GATE_CELL)]

proc split_cluster {iterms limit} {
    if {[llength $iterms] <= $limit} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_cluster [lrange $sorted $half end] $limit]]
}

proc cluster_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set copies {}
foreach gate $local_gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        error "cts: local gate [$gate getName] clocks nothing"
    }
    $gate swapMaster $local_gate_master
    set clusters [split_cluster $loads $::env(CTS_CLUSTER_SIZE)]
    place_at $gate {*}[cluster_centre [lindex $clusters 0]]
    set number 0
    foreach cluster [lrange $clusters 1 end] {
        incr number
        set copy [odb::dbInst_create $block $local_gate_master "[$gate getName]_copy$number"]
        set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$number"]
        $copy_net setSigType CLOCK
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $cluster {
            $iterm disconnect
            $iterm connect $copy_net
        }
        place_at $copy {*}[cluster_centre $cluster]
        # A copy joins its gate's region, which the legal placement keeps other cells out of.
        if {[$gate getGroup] ne "NULL"} {
            [$gate getGroup] addInst $copy
        }
        lappend copies $copy
    }
}
puts "cts: [llength $local_gates] local gates, [llength $copies] copies, each at the centre of the registers it clocks"

# Core clock trunk: from the south-edge pin up the middle to the root at the die centre
# Twice the least width is not in the M6 and M7 width tables (0.032, 0.16, 0.288 um and wider), so the
# trunk takes the next width they allow, with the spacing that wide wires need.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
lassign [port_location core_clk] port_x port_y
set core_entry [buffer_net core_clk $trunk_cell $port_x [expr {$port_y + 3.0}] core_clk_entry]
set core_trunk [output_net $core_entry]
set core_root [buffer_net $core_trunk $trunk_cell $centre_x $centre_y core_clk_root]
set core_root_net [output_net $core_root]
assign_ndr -ndr clock_trunk -net $core_trunk

# Root loads: the four gates and one buffer for the ungated branch
set gate_pins [lmap gate $gates {get_pins [$gate getName]/CLK}]
set free_pins {}
foreach pin [load_pins $core_root_net] {
    if {[get_full_name $pin] ni [lmap gate_pin $gate_pins {get_full_name $gate_pin}]} {
        lappend free_pins $pin
    }
}
set core_free [buffer_loads $free_pins $::env(CTS_BRANCH_CELL) $centre_x $centre_y core_clk_free]

# Gates, their enable drivers and enable flops in a block around the root
set row 0
foreach gate $gates {
    set y [expr {$centre_y + ($row - 1.5) * 0.54}]
    place_at $gate [expr {$centre_x + 1.5}] $y
    set enable [[$gate findITerm ENA] getNet]
    foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            place_at $driver [expr {$centre_x + 3.5}] $y
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    foreach source [[$input getNet] getITerms] {
                        if {[$source isOutputSignal] && [string match "u_idle.enable_q*" [[$source getInst] getName]]} {
                            place_at [$source getInst] [expr {$centre_x + 5.0}] $y
                        }
                    }
                }
            }
        }
    }
    incr row
}

# Transmit clock: the same trunk, then two branches to the south-east and north-west
lassign [port_location tx_clk] port_x port_y
set tx_entry [buffer_net tx_clk $trunk_cell $port_x [expr {$port_y + 3.0}] tx_clk_entry]
set tx_trunk [output_net $tx_entry]
set tx_root [buffer_net $tx_trunk $trunk_cell [expr {$centre_x - 1.5}] [expr {$centre_y - 1.08}] tx_clk_root]
set tx_root_net [output_net $tx_root]
assign_ndr -ndr clock_trunk -net $tx_trunk
set south_east {}
set north_west {}
foreach pin [load_pins $tx_root_net] {
    if {[string match "u_dir_b.*" [get_full_name $pin]]} {
        lappend north_west $pin
    } else {
        lappend south_east $pin
    }
}
set tx_se [buffer_loads $south_east $trunk_cell [expr {$centre_x + 2.0}] [expr {$centre_y - 3.0}] tx_clk_se]
set tx_nw [buffer_loads $north_west $trunk_cell [expr {$centre_x - 2.0}] [expr {$centre_y + 3.0}] tx_clk_nw]
foreach inst [list $tx_se $tx_nw] {
    assign_ndr -ndr clock_trunk -net [output_net $inst]
}

detailed_placement

# Trees below the planned nets; the receive and management clocks from their pins
estimate_parasitics -placement
set tree_nets [list [output_net $core_free] [output_net $tx_se] [output_net $tx_nw] rxa_clk rxb_clk cfg_clk]
foreach gate $gates {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_BRANCH_CELL) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(CTS_TOOL_ARGS)

# Each SRAM clock pin gets a copy of the nearest leaf buffer of its direction's tree, fed from that
# buffer's own input, so the macro is clocked at the same level as the flops around it.
foreach name [dict keys $sram_clocks] {
    set macro [$block findInst $name]
    set clock_pin [$macro findITerm clk]
    lassign [pin_location $clock_pin] pin_x pin_y
    set best ""
    set best_distance 1e9
    foreach sink [tree_sinks [dict get $sram_clocks $name]] {
        if {[string match $::env(CTS_GATE_MASTER) [[[$sink getInst] getMaster] getName]]} {
            continue
        }
        set leaf_net [$sink getNet]
        set driver ""
        foreach iterm [$leaf_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        lassign [pin_location [$driver findITerm Y]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf buffer found for $name"
    }
    set copy [odb::dbInst_create $block [$best getMaster] "[string map {. _} $name]_clock_leaf"]
    set copy_net [odb::dbNet_create $block "[string map {. _} $name]_clock"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$best findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    $clock_pin connect $copy_net
    set side [expr {[$macro getOrient] in {MY R180} ? 2.5 : -2.5}]
    place_at $copy [expr {$pin_x + $side}] $pin_y
}
global_connect
detailed_placement
estimate_parasitics -placement

# Branches of the planned trees: the pin that each one starts from and the net below it
set branches {}
foreach {branch inst} [list free $core_free tx_south_east $tx_se tx_north_west $tx_nw] {
    dict set branches $branch [list [$inst getName] [output_net $inst]]
}
foreach gate $gates {
    dict set branches [string range [lindex [split [$gate getName] .] 1] 5 end] [list [$gate getName] [[[$gate findITerm GCLK] getNet] getName]]
}

# Mean late latency of a branch's sinks at the slow corner
proc mean_latency {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Balancing: the early branches of a clock get buffers ahead of their first cell until their mean
# latency is within the tolerance of the latest branch.
proc balance {clock names} {
    set sinks {}
    set latency {}
    foreach branch $names {
        dict set sinks $branch [branch_sinks $branch]
        dict set latency $branch [mean_latency [dict get $sinks $branch]]
    }
    set target [tcl::mathfunc::max {*}[dict values $latency]]
    foreach branch $names {
        set start [lindex [dict get $::branches $branch] 0]
        set input [expr {[string match "u_idle.*" $start] ? "$start/CLK" : "$start/A"}]
        set added 0
        set step 0.0
        while {$target - [dict get $latency $branch] > max($::env(CTS_BALANCE_TOLERANCE), $step / 2) && $added < 12} {
            set before [dict get $latency $branch]
            set inst [$::block findInst $start]
            lassign [pin_location [$inst findITerm [lindex [split $input /] end]]] x y
            insert_buffer -buffer_cell $::env(CTS_DELAY_CELL) -load_pins [get_pins $input] -location [list [expr {$x - 1.0}] $y] \
                -buffer_name "${start}_delay" -net_name "${start}_delay"
            estimate_parasitics -placement
            dict set latency $branch [mean_latency [dict get $sinks $branch]]
            set step [expr {[dict get $latency $branch] - $before}]
            incr added
        }
        puts [format "cts: %s branch %s, %d delay buffers, mean latency %.1f ps, target %.1f ps" \
            $clock $branch $added [dict get $latency $branch] $target]
    }
}
balance core_clk {free dir_a dir_b match stats}
balance tx_clk {tx_south_east tx_north_west}
detailed_placement

set reports $::env(REPORTS_DIR)
file delete $reports/9_clock_tree.txt $reports/9_slack.txt
latency_table $reports/9_clock_tree.txt "Clock tree as built and balanced (ps, early and late arrivals with derates)"
report_clock_skew -corner slow >> $reports/9_clock_tree.txt
report_clock_skew -corner fast >> $reports/9_clock_tree.txt
slack_table $reports/9_slack.txt "After the tree, before repair (ps)"

# Timing with the tree: the port budgets now count from the mean arrival at the registers, on the
# wires of this placement
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
slack_table $reports/9_slack.txt "After the tree, constraints read again (ps)"

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
slack_table $reports/9_slack.txt "After repair and legal placement (ps)"
latency_table $reports/9_clock_tree.txt "Clock tree after repair"
report_design_area > $reports/9_area.txt
foreach scene $scenes {
    report_checks -corner $scene -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/9_paths_$scene.txt
    report_checks -corner $scene -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $reports/9_paths_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_electrical.txt

save_stage
