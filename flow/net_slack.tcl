# Worst setup slack and latest arrival at each signal net's driver, on a routed database with its extracted parasitics,
# for the metal-only ECO's choice of nets to tap

set ::clock_tree_built 1
source flow/corners.tcl
foreach scene $scenes {
    read_spef -corner $scene $::env(STAGE_SPEF)
}
read_constraints

set out [open $::env(SLACK_OUT) w]
puts $out "net\tslack_ps\tarrival_ps"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} {
        continue
    }
    set arrival [get_property $pin arrival_max]
    if {$arrival eq "INF" || $arrival eq "" || $arrival eq "-INF"} {
        set arrival 0.0
    }
    puts $out [format "%s\t%.1f\t%.1f" [$net getName] [expr {$slack * 1.0}] [expr {$arrival * 1.0}]]
}
close $out
