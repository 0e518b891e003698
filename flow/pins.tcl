source flow/common.tcl

# Pins by interface and edge, four tracks apart: M4 on the west and east edges, M5 on north and south
set step_sides [expr {$::env(PIN_TRACK_STEP) * 0.048}]
set step_ends [expr {$::env(PIN_TRACK_STEP) * 0.048}]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_mid_x [expr {($core_lx + $core_ux) / 2}]

# The regions give the bands: receive and transmit pins face the middle of their direction's band.
set band_a [[lindex [[$block findRegion region_dir_a] getBoundaries] 0] yMax]
set band_a_mid [expr {($core_ly + [microns $band_a]) / 2}]
set band_b_mid [expr {$core_uy + $core_ly - $band_a_mid}]

# Macro rows: extent of each direction's SRAMs
proc macro_row {direction} {
    set xs {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "u_dir_$direction.*" [$inst getName]]} {
            set box [$inst getBBox]
            lappend xs [microns [$box xMin]] [microns [$box xMax]]
        }
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
lassign [macro_row a] row_a_lx row_a_ux
lassign [macro_row b] row_b_lx row_b_ux
set halo $::env(MACRO_HALO)

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
# Place a group of pins in order on an edge, centred on a point or starting from one
proc pin_group {edge names centre step} {
    set length [expr {[llength $names] * $step}]
    set begin [expr {$centre - $length / 2}]
    set end [expr {$centre + $length / 2}]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $begin $end] -group -order
    return [list $begin $end]
}

# West: receive A in the lower band, transmit B in the upper band
pin_group left [concat rxa_clk rxa_rst_n rxa_valid rxa_cw [bus rxa_data 132]] $band_a_mid $step_sides
pin_group left [concat txb_ready txb_cw [bus txb_data 132]] $band_b_mid $step_sides

# East: receive B in the upper band, transmit A in the lower band
pin_group right [concat rxb_clk rxb_rst_n rxb_valid rxb_cw [bus rxb_data 132]] $band_b_mid $step_sides
pin_group right [concat txa_ready txa_cw [bus txa_data 132]] $band_a_mid $step_sides

# North: trigger bus just east of direction B's macro row, register port and cfg clock to its west
set trigger [concat [bus trig_in 8] [bus trig_out 8]]
pin_group top $trigger [expr {$row_b_ux + $halo + 1.0 + [llength $trigger] * $step_ends / 2}] $step_ends
set register_port [concat cfg_clk cfg_rst_n reg_req reg_write reg_ack [bus reg_addr 16] [bus reg_wdata 32] [bus reg_rdata 32]]
pin_group top $register_port [expr {$row_b_lx - $halo - 1.0 - [llength $register_port] * $step_ends / 2}] $step_ends

# South: clocks and resets at the centre, in direction A's middle pin channel; test ports west of the macro row
pin_group bottom {core_rst_n core_clk tx_clk tx_rst_n} $core_mid_x $step_ends
set test [concat test_mode scan_en [bus scan_in 16] [bus scan_out 16]]
pin_group bottom $test [expr {$row_a_lx - $halo - 1.0 - [llength $test] * $step_ends / 2}] $step_ends

place_pins -hor_layers $::env(PIN_LAYER_SIDES) -ver_layers $::env(PIN_LAYER_TOP_BOTTOM) \
    -min_distance $::env(PIN_TRACK_STEP) -min_distance_in_tracks

save_stage
