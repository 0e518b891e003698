# Routed timing of every port at one corner, referred to the clock at its pin, beside which the
# block's Liberty is read (flow/views_table.py)

foreach lib [concat $::env(VIEW_LIBS) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set out [open $::env(CHECK_OUT) w]
puts $out [join {port clock figure value_ps slack_ps} "\t"]

# Inputs: setup is the period less the port's latest arrival and the slack, hold the earliest arrival
# less the slack. The views' constraints have no driver at any port, so the clock reaches its pin at 0.
foreach port [all_inputs] {
    set name [get_full_name $port]
    foreach {kind figure} {max setup min hold} {
        set path [lindex [find_timing_paths -from $port -path_delay $kind] 0]
        if {$path eq ""} {
            continue
        }
        set clock [get_property $path endpoint_clock]
        if {$clock eq "" || [get_name $clock] ne [get_name [get_property $path startpoint_clock]]} {
            continue
        }
        set arrival [get_property [lindex [get_property $path points] 0] arrival]
        set slack [get_property $path slack]
        if {$kind eq "max"} {
            set value [expr {[get_property $clock period] - $arrival - $slack}]
        } else {
            set value [expr {$arrival - $slack}]
        }
        puts $out [join [list $name [get_name $clock] $figure [format %.2f $value] [format %.2f $slack]] "\t"]
    }
}

# Outputs: clock-to-output is the arrival at the pin, latest and earliest
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach {kind figure} {max clock_to_output_max min clock_to_output_min} {
        set path [lindex [find_timing_paths -to $port -path_delay $kind] 0]
        if {$path eq ""} {
            continue
        }
        set clock [get_property $path startpoint_clock]
        puts $out [join [list $name [get_name $clock] $figure [format %.2f [get_property $path arrival]] \
            [format %.2f [get_property $path slack]]] "\t"]
    }
}

# Clock pins: earliest and latest arrival at the flops and macros that each clock reaches, and the
# mean of early and late over the flops, from which the trigger bus and register port budgets count
foreach clock [all_clocks] {
    set earliest 1e30
    set latest -1e30
    set total 0.0
    set flops 0
    foreach pin [all_registers -rise_clock [get_name $clock] -edge_triggered -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
        if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_macro]} {
            set total [expr {$total + ($early + $late) / 2}]
            incr flops
        }
    }
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    puts $out [join [list $port [get_name $clock] latency_min [format %.2f $earliest] -] "\t"]
    puts $out [join [list $port [get_name $clock] latency_max [format %.2f $latest] -] "\t"]
    puts $out [join [list $port [get_name $clock] latency_mean [format %.2f [expr {$total / $flops}]] -] "\t"]
}
close $out
