# Abstract and netlists of the final layout

foreach lib [concat $::env(LIB_SLOW) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# Every layer through M7 is blocked over the die; the pins and the M7 supply straps, which carry the
# supply pins, stand in it.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# Netlist for timing and simulation
write_verilog -remove_cells $::env(VIEW_PHYSICAL_CELLS) $::env(VIEW_NETLIST)

# Netlist for LVS: supplies and every cell, taps, fill and decaps too
write_verilog -include_pwr_gnd $::env(VIEW_PG_NETLIST)
