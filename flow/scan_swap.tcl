source flow/common.tcl

# Plain flops become their scan twins: D, CLK and QN keep their nets, SE joins scan_en, and SI stays
# open until the chains are stitched after global placement. Flops with a reset have no scan twin and stay.
set flop_map {}
foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain scan
    dict set flop_map $plain $scan
}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_(ASAP7_75t_[A-Z]+)$} $name -> base flavour] || ![dict exists $flop_map $base]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster [dict get $flop_map $base]_$flavour]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set region_group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$region_group ne "NULL"} {
        $region_group addInst $scan_inst
    }
    incr swapped
}
puts "scan swap: $swapped flops now scan flops"

save_stage
