source flow/common.tcl

# Cell area at scan-flop area: each flop that the scan swap will replace counts as its scan twin
set flop_map {}
foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain scan
    dict set flop_map $plain $scan
}
proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cell_area 0.0
set macro_area 0.0
set macros {}
set direction_area {a 0.0 b 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        if {[regexp {^(.*)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base flavour] && [dict exists $flop_map $base]} {
            set area [master_area [[ord::get_db] findMaster [dict get $flop_map $base]_$flavour]]
        }
        set cell_area [expr {$cell_area + $area}]
    }
    if {[regexp {^u_dir_([ab])\.} [$inst getName] -> direction]} {
        dict set direction_area $direction [expr {[dict get $direction_area $direction] + $area}]
    }
}

# Core size. The core's lower edge sits a whole number of M4 track pitches and rows above the die's,
# and the row count is chosen so that the north macros, mirrored, also put their pins on M4 tracks.
set row_height 0.27
set site_width 0.054
set m4_offset 0.012
set m4_pitch 0.048
set macro_master [[lindex $macros 0] getMaster]
set macro_height [microns [$macro_master getHeight]]
set pin_box [[lindex [[lindex [$macro_master getMTerms] 0] getMPins] 0] getBBox]
set pin_centre [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set margin $::env(CORE_MARGIN)
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {int(round(sqrt($core_target / $aspect) / $row_height))}]
proc on_m4_track {y} {
    set steps [expr {($y - $::m4_offset) / $::m4_pitch}]
    return [expr {abs($steps - round($steps)) < 1e-6}]
}
if {![on_m4_track [expr {$margin + $pin_centre}]]} {
    error "CORE_MARGIN $margin puts the south macros' pins off the M4 tracks"
}
set aligned 0
for {set step 0} {$step < 16 && !$aligned} {incr step} {
    set trial [expr {$rows + (($step % 2) ? -($step + 1) / 2 : $step / 2)}]
    set aligned [on_m4_track [expr {$margin + $trial * $row_height - $pin_centre}]]
}
if {!$aligned} {
    error "no row count near $rows puts the north macros' pins on the M4 tracks"
}
set rows $trial
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($core_height * $aspect / $site_width) * $site_width}]

# The outline was frozen at RTL freeze. Later RTL changes fill the same core, so the frozen rows and
# sites replace the sizes above, which would grow the die with the cell area.
if {$::env(CORE_ROWS) ne "" && $::env(CORE_SITES) ne ""} {
    set rows $::env(CORE_ROWS)
    if {![on_m4_track [expr {$margin + $rows * $row_height - $pin_centre}]]} {
        error "CORE_ROWS $rows puts the north macros' pins off the M4 tracks"
    }
    set core_height [expr {$rows * $row_height}]
    set core_width [expr {$::env(CORE_SITES) * $site_width}]
}
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
puts [format "floorplan: cells %.1f um2 at scan-flop area, macros %.1f um2, core %.2f x %.2f um, %.1f%% utilization" \
    $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks: layer, x offset, x pitch, y offset, y pitch
foreach {layer x_offset x_pitch y_offset y_pitch} {
    M1 0.009 0.036 0.009 0.036
    M3 0.009 0.036 0.009 0.036
    M4 0.009 0.036 0.012 0.048
    M5 0.012 0.048 0.012 0.048
    M6 0.012 0.048 0.016 0.064
    M7 0.016 0.064 0.016 0.064
    M8 0.116 0.080 0.116 0.080
    M9 0.116 0.080 0.116 0.080
} {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
# M2 follows the cells' pin grid: six tracks between the rails of each row, and one on the rail.
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
set_layers

# Macros: each direction's six SRAMs as three facing pairs in the middle of its band, flush with the
# south (A) or north (B) core edge. The pins of a pair face each other across the pin channel.
proc sram_order {inst} {
    regexp {u_sram_([0-9]+)} [$inst getName] -> index
    return $index
}
set macro_width [microns [$macro_master getWidth]]
set channel $::env(MACRO_CHANNEL)
set pair_gap $::env(MACRO_PAIR_GAP)
set pair_width [expr {2 * $macro_width + $channel}]
set row_width [expr {3 * $pair_width + 2 * $pair_gap}]
set row_lx [expr {$core_lx + round(($core_width - $row_width) / 2 / $site_width) * $site_width}]
foreach direction {a b} {
    set group [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "u_dir_$direction.*"]
    if {[llength $group] != 6} {
        error "direction $direction has [llength $group] SRAM macros, not 6"
    }
    set group [lsort -command {apply {{x y} {expr {[sram_order [$::block findInst $x]] - [sram_order [$::block findInst $y]]}}}} $group]
    foreach name $group {
        set index [sram_order [$block findInst $name]]
        set pair [expr {$index / 2}]
        set side [expr {$index % 2}]
        if {$direction eq "a"} {
            # West to east from u_sram_0; the west macro of a pair is mirrored so its pins face east.
            set x [expr {$row_lx + $pair * ($pair_width + $pair_gap) + $side * ($macro_width + $channel)}]
            set y $core_ly
            set orient [expr {$side ? "R0" : "MY"}]
        } else {
            # Direction A turned by 180 degrees: east to west from u_sram_0, flush with the north edge.
            set x [expr {$row_lx + $row_width - $macro_width - $pair * ($pair_width + $pair_gap) - $side * ($macro_width + $channel)}]
            set y [expr {$core_uy - $macro_height}]
            set orient [expr {$side ? "R180" : "MX"}]
        }
        set x [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        set inst [$block findInst $name]
        $inst setPlacementStatus FIRM
        set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}

# Regions: direction A fills the lower band and direction B the upper one, each band as tall as its
# share of the area, so the bands and the shared middle start at one density. B's band leaves a notch
# at the north edge east of its macro row for the trigger bus registers, which sit by their pins.
set direction_share [expr {max([dict get $direction_area a], [dict get $direction_area b]) / ($cell_area + $macro_area)}]
set band [expr {round($direction_share * $core_height / $row_height) * $row_height}]
puts [format "floorplan: direction bands %.2f um of %.2f um" $band $core_height]
set notch_x0 [expr {$row_lx + $row_width + $::env(MACRO_HALO)}]
set notch_x1 [expr {$notch_x0 + 12.0}]
set notch_y0 [expr {$core_uy - 8.1}]
set region_boxes [dict create \
    a [list [list $core_lx $core_ly $core_ux [expr {$core_ly + $band}]]] \
    b [list [list $core_lx [expr {$core_uy - $band}] $notch_x0 $core_uy] \
            [list $notch_x0 [expr {$core_uy - $band}] $notch_x1 $notch_y0] \
            [list $notch_x1 [expr {$core_uy - $band}] $core_ux $core_uy]]]
proc add_region {name boxes members} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box {expr {round($value * $::dbu)}}] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [odb::dbGroup_create $region "group_[string range $name 7 end]"]
    foreach inst $members {
        $group addInst $inst
    }
    puts "floorplan: $name holds [llength $members] cells"
}
foreach direction {a b} {
    set members {}
    foreach inst [$block getInsts] {
        if {[string match "u_dir_$direction.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lappend members $inst
        }
    }
    add_region "region_dir_$direction" [dict get $region_boxes $direction] $members
}

# The trigger bus registers go into the notch: every register that a trigger port reaches through
# at most two gates (the port buffer, a reset gate or the inverter behind a QN output).
proc port_registers {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list [$bterm getNet]]
        for {set level 0} {$level < 3} {incr level} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] == $forward} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[$inst findITerm CLK] ne "NULL"} {
                        lappend found $inst
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {[$other getSigType] eq "SIGNAL" && [$other isOutputSignal] == $forward && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [lsort -unique $found]
}
add_region region_trigger [list [list $notch_x0 $notch_y0 $notch_x1 $core_uy]] [port_registers trig_*]

# Taps and row cuts around the macros
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

save_stage
