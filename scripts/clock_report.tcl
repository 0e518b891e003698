# Clock insertion delay and skew of a layout at one corner, against the clock plan's limits

# One corner a session, slow unless CLOCK_CORNER is fast. The plan's limits hold at the slow corner,
# so the fast corner is reported and not judged.
set corner slow
if {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne ""} {
    set corner $::env(CLOCK_CORNER)
}
set libraries [dict create slow $::env(LIB_SLOW) fast $::env(LIB_FAST)]
if {![dict exists $libraries $corner]} {
    puts "clock report: no corner $corner, only slow and fast"
    exit 1
}
foreach lib [concat [dict get $libraries $corner] $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]

set insertion_limit 350.0
set skew_limit 80.0
set gray_limit 500.0
set report_path $::env(CLOCK_REPORT)
file mkdir [file dirname $report_path]
set report [open $report_path w]
set failures {}

proc say {text} {
    puts $::report $text
    puts $text
}

proc judge {name value limit {where ""}} {
    if {$::corner ne "slow"} {
        return "-"
    }
    if {$value > $limit} {
        lappend ::failures [format "%s %.1f ps over %.0f ps%s" $name $value $limit $where]
        return "FAIL"
    }
    return "ok"
}

# Clock network below a net, through buffers, inverters and clock gates at any depth. Each gate
# keeps the gate above it and the clock pin it is reached at, each sink the nearest gate above it;
# "" stands for the clock port.
proc clock_network {start} {
    set below {}
    set gates {}
    set buffers 0
    set others {}
    set seen {}
    set pending [list [list $start ""]]
    while {[llength $pending]} {
        lassign [lindex $pending end] net above
        set pending [lrange $pending 0 end-1]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set lib [get_lib_cells -of_objects $cell]
            if {[get_property $lib is_buffer] || [get_property $lib is_inverter]} {
                incr buffers
                lappend pending [list [output_net $cell] $above]
            } elseif {[get_property $lib is_clock_gate] && [get_property $pin is_clock]} {
                set name [get_full_name $cell]
                dict set gates $name [list $above $pin]
                lappend pending [list [output_net $cell] $name]
            } elseif {[get_property $pin is_register_clock] || ([get_property $pin is_clock] && ([get_property $lib is_macro] || [get_property $lib is_memory]))} {
                dict lappend below $above $pin
            } else {
                lappend others $pin
            }
        }
    }
    return [dict create below $below gates $gates buffers $buffers others $others]
}

proc port_net {name} {
    return [get_nets -of_objects [get_ports $name]]
}

proc output_net {cell} {
    return [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# Sinks behind a gate at any depth, each once
proc sinks_behind {network gate} {
    set sinks {}
    if {[dict exists $network below $gate]} {
        set sinks [dict get $network below $gate]
    }
    dict for {name entry} [dict get $network gates] {
        if {[lindex $entry 0] eq $gate} {
            lappend sinks {*}[sinks_behind $network $name]
        }
    }
    return $sinks
}

# Gates from the port down to a gate, that gate last
proc gate_path {network gate} {
    set path {}
    while {$gate ne ""} {
        set path [linsert $path 0 $gate]
        set gate [lindex [dict get $network gates $gate] 0]
    }
    return $path
}

# Tree check before any figure: the placed layout has ideal clocks and no buffers on them.
set core [clock_network [port_net core_clk]]
set networks [dict create core_clk $core]
set gate_names {}
dict for {name entry} [dict get $core gates] {
    if {[lindex $entry 0] eq "" && [string match "u_idle.u_cg_*" $name]} {
        lappend gate_names $name
    }
}
say "Clock report of $::env(STAGE_IN)"
say "corner: $corner, late arrivals, insertion from the clock port through the constraints' port driver"
if {$corner ne "slow"} {
    say "limits: judged at the slow corner only"
}
if {[llength $gate_names] != 4} {
    say "FAIL: core_clk reaches [llength $gate_names] regional gates, not 4 (u_idle.u_cg_*)"
    close $report
    exit 1
}
if {[dict get $core buffers] == 0} {
    say "FAIL: no clock tree is built: core_clk reaches [llength [sinks_behind $core ""]] sinks through\
        [dict size [dict get $core gates]] gates and no buffer or inverter"
    close $report
    exit 1
}

# Parasitics: a SPEF if given, else extraction of the routed wires, else the placement estimate
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        incr wired
    }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    say "parasitics: $::env(CLOCK_SPEF)"
} elseif {$wired} {
    # Timing sees an extraction only once it is read back as SPEF.
    set spef [file rootname $report_path].spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    say "parasitics: extracted from the routed wires into $spef"
} else {
    estimate_parasitics -placement
    say "parasitics: estimated from placement, since no clock net is routed"
}
set_propagated_clock [all_clocks]

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Insertion, max and min, and skew of a set of sinks, from the arrival at the clock port
proc spread {sinks origin} {
    set latest -1e30
    set earliest 1e30
    set latest_pin ""
    set earliest_pin ""
    foreach pin $sinks {
        set value [expr {[arrival $pin] - $origin}]
        if {$value > $latest} {
            set latest $value
            set latest_pin [get_full_name $pin]
        }
        if {$value < $earliest} {
            set earliest $value
            set earliest_pin [get_full_name $pin]
        }
    }
    return [list $latest $earliest [expr {$latest - $earliest}] $latest_pin $earliest_pin]
}

# Core clock through each regional gate. The limits are judged over every core sink, gated or
# not, and the branches are shown for where the latest and earliest sinks lie.
say ""
say [format "%-22s %7s %9s %9s %9s  %s" "core_clk branch" "sinks" "max ps" "min ps" "skew ps" "verdict"]
set core_origin [get_property [get_ports core_clk] arrival_max_rise]
set all_gated {}
foreach name $gate_names {
    set sinks [sinks_behind $core $name]
    if {![llength $sinks]} {
        say "FAIL: gate $name has no sinks"
        lappend failures "gate $name has no sinks"
        continue
    }
    lassign [spread $sinks $core_origin] latest earliest skew latest_pin earliest_pin
    set macros 0
    foreach pin $sinks {
        set lib [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {[get_property $lib is_macro] || [get_property $lib is_memory]} {
            incr macros
        }
    }
    set local_gates 0
    dict for {gate entry} [dict get $core gates] {
        if {$gate ne $name && [lindex [gate_path $core $gate] 0] eq $name} {
            incr local_gates
        }
    }
    say [format "%-22s %7d %9.1f %9.1f %9.1f  %s" [string range $name 7 end] [llength $sinks] $latest $earliest $skew "not judged"]
    say "    $macros macro clock pins, $local_gates local gates; latest $latest_pin, earliest $earliest_pin"
    # Each direction's six delay-buffer macros hang on that direction's gated tree.
    if {[string match "*_dir_*" $name] && $macros != 6} {
        lappend failures "gate $name reaches $macros macro clock pins, not 6"
    }
    lappend all_gated {*}$sinks
}

# The ungated branch takes the sinks on the root's own tree and those behind any other gate there.
set ungated {}
if {[dict exists $core below ""]} {
    set ungated [dict get $core below ""]
}
dict for {gate entry} [dict get $core gates] {
    if {[lindex $entry 0] eq "" && $gate ni $gate_names} {
        lappend ungated {*}[sinks_behind $core $gate]
    }
}
if {[llength $ungated]} {
    lassign [spread $ungated $core_origin] latest earliest skew latest_pin earliest_pin
    say [format "%-22s %7d %9.1f %9.1f %9.1f  %s" "ungated branch" [llength $ungated] $latest $earliest $skew "not judged"]
    say "    latest $latest_pin, earliest $earliest_pin"
}
lassign [spread $all_gated $core_origin] latest earliest skew
say [format "%-22s %7d %9.1f %9.1f %9.1f  %s" "all gated" [llength $all_gated] $latest $earliest $skew "not judged"]
set every_core [concat $all_gated $ungated]
lassign [spread $every_core $core_origin] core_latest core_earliest core_skew latest_pin earliest_pin
set verdict [judge "core_clk insertion" $core_latest $insertion_limit " at $latest_pin"]
if {[judge "core_clk skew" $core_skew $skew_limit " from $earliest_pin to $latest_pin"] eq "FAIL"} {
    set verdict FAIL
}
say [format "%-22s %7d %9.1f %9.1f %9.1f  %s" "every core sink" [llength $every_core] $core_latest $core_earliest $core_skew $verdict]
say "    judged row: insertion at most [format %.0f $insertion_limit] ps and skew at most [format %.0f $skew_limit] ps over every sink of core_clk"
say "    latest $latest_pin, earliest $earliest_pin"
if {[llength [dict get $core others]]} {
    say "note: [llength [dict get $core others]] core clock loads are neither clock pins nor gates"
}

# Receive, transmit and management trees; the plan bounds the skew of the first three
say ""
say [format "%-22s %7s %9s %9s %9s  %s" "tree" "sinks" "max ps" "min ps" "skew ps" "verdict"]
set worst_io_skew 0.0
foreach clock {rxa_clk rxb_clk tx_clk cfg_clk} {
    set network [clock_network [port_net $clock]]
    dict set networks $clock $network
    set sinks [sinks_behind $network ""]
    if {![llength $sinks]} {
        say "FAIL: $clock reaches no sinks"
        lappend failures "$clock has no sinks"
        continue
    }
    lassign [spread $sinks [get_property [get_ports $clock] arrival_max_rise]] latest earliest skew latest_pin earliest_pin
    if {$clock eq "cfg_clk"} {
        set verdict "not judged"
    } else {
        set verdict [judge "$clock skew" $skew $skew_limit]
        set worst_io_skew [expr {max($worst_io_skew, $skew)}]
    }
    say [format "%-22s %7d %9.1f %9.1f %9.1f  %s" $clock [llength $sinks] $latest $earliest $skew $verdict]
}

# Local gates: every gate below a regional gate, on the ungated branch or on another clock, with
# the sinks behind it at any depth and the arrival at its own clock pin
say ""
say [format "%-50s %-18s %5s %7s %9s %9s %9s %9s" "local gate" "branch" "level" "sinks" "max ps" "min ps" "skew ps" "CLK ps"]
set local_count 0
dict for {clock network} $networks {
    set origin [get_property [get_ports $clock] arrival_max_rise]
    foreach name [lsort -dictionary [dict keys [dict get $network gates]]] {
        set path [gate_path $network $name]
        if {$clock eq "core_clk" && [lindex $path 0] in $gate_names} {
            if {[llength $path] == 1} {
                continue
            }
            set branch [string range [lindex $path 0] 7 end]
            set level [expr {[llength $path] - 1}]
        } else {
            set branch [expr {$clock eq "core_clk" ? "ungated" : $clock}]
            set level [llength $path]
        }
        incr local_count
        set at_pin [expr {[arrival [lindex [dict get $network gates $name] 1]] - $origin}]
        set sinks [sinks_behind $network $name]
        if {![llength $sinks]} {
            say [format "%-50s %-18s %5d %7d %9s %9s %9s %9.1f" $name $branch $level 0 - - - $at_pin]
            lappend failures "gate $name has no sinks"
            continue
        }
        lassign [spread $sinks $origin] latest earliest skew
        say [format "%-50s %-18s %5d %7d %9.1f %9.1f %9.1f %9.1f" $name $branch $level [llength $sinks] $latest $earliest $skew $at_pin]
    }
}
if {!$local_count} {
    say "none below the regional gates or on the other clocks"
}

# Gray pointer buses: multi-bit synchronizers in the receive buffers and transmit FIFOs whose first
# stage takes its data from a register named as a Gray pointer
proc data_source {pin} {
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set lib [get_lib_cells -of_objects $cell]
        if {![get_property $lib is_buffer] && ![get_property $lib is_inverter]} {
            return [get_full_name $cell]
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return ""
}

set buses {}
foreach cell [get_cells -quiet [list *u_rx_eb.*.stage_q1* *u_tx_fifo.*.stage_q1*]] {
    if {[regexp {^(.*)\.stage_q1\[(\d+)\]} [get_full_name $cell] -> prefix bit]} {
        dict lappend buses $prefix $cell
    }
}
say ""
say [format "%-40s %5s %9s %9s %9s  %s" "Gray pointer bus" "bits" "latest" "earliest" "skew ps" "verdict"]
set gray_count 0
set worst_gray 0.0
dict for {prefix cells} $buses {
    set latest -1e30
    set earliest 1e30
    set gray 1
    foreach cell $cells {
        set data [get_pins -of_objects $cell -filter "direction == input && name == D"]
        set clock [get_pins -of_objects $cell -filter "direction == input && name == CLK"]
        if {[llength $data] != 1 || [llength $clock] != 1} {
            set gray 0
            break
        }
        if {![string match "*gray*" [data_source $data]]} {
            set gray 0
            break
        }
        set capture [get_property $clock arrival_max_rise]
        set late [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall]) - $capture}]
        set early [expr {min([get_property $data arrival_max_rise], [get_property $data arrival_max_fall]) - $capture}]
        set latest [expr {max($latest, $late)}]
        set earliest [expr {min($earliest, $early)}]
    }
    if {!$gray} {
        say [format "%-40s %5d   not fed by a Gray register, left out" $prefix [llength $cells]]
        continue
    }
    incr gray_count
    set skew [expr {$latest - $earliest}]
    say [format "%-40s %5d %9.1f %9.1f %9.1f  %s" $prefix [llength $cells] $latest $earliest $skew [judge "$prefix Gray skew" $skew $gray_limit]]
    set worst_gray [expr {max($worst_gray, $skew)}]
}
if {$gray_count != 8} {
    lappend failures "found $gray_count Gray pointer buses, not 8 (two per receive buffer and transmit FIFO)"
}

say ""
set figure [expr {$corner eq "slow" ? "clock" : "clock_$corner"}]
say [format "FIGURE %s core_insertion_ps=%.1f core_skew_ps=%.1f io_skew_ps=%.1f gray_skew_ps=%.1f gray_buses=%d local_gates=%d" \
    $figure $core_latest $core_skew $worst_io_skew $worst_gray $gray_count $local_count]
if {[llength $failures]} {
    foreach failure $failures {
        say "FAIL: $failure"
    }
    close $report
    exit 1
}
if {$corner eq "slow"} {
    say "clock report: every limit met"
} else {
    say "clock report: trees as planned, figures not judged at this corner"
}
close $report
