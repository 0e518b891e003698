# Copy of a routed database with local clock gates, for the clock report's self-test

read_db $::env(CLOCK_GATED_IN)
set block [ord::get_db_block]
set db [ord::get_db]

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

# Leaf buffers below a net (those that drive no other buffer), in name order
proc leaf_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            set below [leaf_buffers $output]
            if {[llength $below]} {
                lappend found {*}$below
            } else {
                lappend found $inst
            }
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Register and macro clock pins on a net, the clock gates' own left out
proc clock_pins {net} {
    set count 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk} && ![string match ICG* [$master getName]]} {
            incr count
        }
    }
    return $count
}

proc new_cell {master name near} {
    lassign [$near getLocation] x y
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {$x + 1000}] $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# Gate fed from a net, with the inputs of the given buffers moved behind it; returns its output net
proc add_gate {prefix source buffers test_enable} {
    set gate [new_cell ICGx2_ASAP7_75t_L $prefix.u_icg [lindex $buffers 0]]
    set tie [new_cell TIEHIx1_ASAP7_75t_L $prefix.u_tie_enable [lindex $buffers 0]]
    set enable [odb::dbNet_create $::block $prefix.enable]
    [$tie findITerm H] connect $enable
    [$gate findITerm ENA] connect $enable
    [$gate findITerm SE] connect $test_enable
    [$gate findITerm CLK] connect $source
    set gated [new_net $prefix.gated_clk]
    [$gate findITerm GCLK] connect $gated
    foreach buffer $buffers {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $gated
    }
    return $gated
}

proc sinks_of {buffers} {
    set count 0
    foreach buffer $buffers {
        incr count [clock_pins [[$buffer findITerm Y] getNet]]
    }
    return $count
}

set test_enable [[[$block findInst u_idle.u_cg_stats.u_icg] findITerm SE] getNet]
set expected {}

# Statistics gate above the first leaf buffer of u_cg_stats and the next one on the same net
set first [lindex [leaf_buffers [[[$block findInst u_idle.u_cg_stats.u_icg] findITerm GCLK] getNet]] 0]
set parent [[$first findITerm A] getNet]
set pair [lrange [leaf_buffers $parent] 0 1]
if {[llength $pair] != 2} {
    error "clock_local_gates: [$parent getName] drives fewer than two leaf buffers"
}
set stats_gated [add_gate u_stats.u_cg_test $parent $pair $test_enable]
lappend expected [list u_stats.u_cg_test.u_icg u_cg_stats.u_icg 1 [sinks_of $pair]]

# Nested gate above the second leaf buffer. CLOCK_GATED_DELAY buffers ahead of it make its sinks
# late, for a copy that the report must refuse.
set delay_buffers 0
if {[info exists ::env(CLOCK_GATED_DELAY)] && $::env(CLOCK_GATED_DELAY) ne ""} {
    set delay_buffers $::env(CLOCK_GATED_DELAY)
}
set source $stats_gated
for {set index 0} {$index < $delay_buffers} {incr index} {
    set buffer [new_cell BUFx2_ASAP7_75t_L u_stats.u_cg_test_delay_$index [lindex $pair 1]]
    [$buffer findITerm A] connect $source
    set source [new_net u_stats.u_cg_test_delay_$index]
    [$buffer findITerm Y] connect $source
}
add_gate u_stats.u_cg_test_inner $source [lrange $pair 1 1] $test_enable
lappend expected [list u_stats.u_cg_test_inner.u_icg u_cg_stats.u_icg 2 [sinks_of [lrange $pair 1 1]]]

# Receive gate above the first leaf buffer of rxa_clk
set rx_leaf [lindex [leaf_buffers [[$block findBTerm rxa_clk] getNet]] 0]
add_gate u_dir_a.u_rx_eb.u_cg_test [[$rx_leaf findITerm A] getNet] [list $rx_leaf] $test_enable
lappend expected [list u_dir_a.u_rx_eb.u_cg_test.u_icg rxa_clk 1 [sinks_of [list $rx_leaf]]]

# The new cells overlap placed ones, so the copy is not routed. Every wire comes off instead, and
# the report falls back on the placement estimate for all nets alike.
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_db $::env(CLOCK_GATED_OUT)

# Expected rows of the report: gate, branch, level, sinks
set listing [open [file rootname $::env(CLOCK_GATED_OUT)].expected w]
foreach row $expected {
    puts $listing [join $row " "]
    puts "clock_local_gates: [join $row " "]"
}
close $listing
