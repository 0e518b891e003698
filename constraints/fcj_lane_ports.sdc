# Port drivers, loads and budgets by interface, times in ps and loads in fF

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Mean clock arrival at the registers, once for each clock. The helper times every register for
# each call, so the scan chains share the reference of their clock.
source /opt/signoff/sdc.tcl
foreach clock {core_clk rxa_clk rxb_clk tx_clk cfg_clk} {
    set mean_reference($clock) [at_mean_arrival $clock]
}

# Receive and transmit ports are timed against the clock at our pin in mission mode, where the PHY
# launches and captures on that clock. In shift mode they only need a bound, against the mean arrival.
if {$pin_referenced} {
    set rxa_reference [list -clock rxa_clk]
    set rxb_reference [list -clock rxb_clk]
    set tx_reference [list -clock tx_clk]
    set receive_min 1060
} else {
    set rxa_reference $mean_reference(rxa_clk)
    set rxb_reference $mean_reference(rxb_clk)
    set tx_reference $mean_reference(tx_clk)
    set receive_min 0
}

# Receive A (west, lower half): launched by the PHY 1060 ps after the edge of rxa_clk at our pin
set_input_delay {*}$rxa_reference -min $receive_min [get_ports {rxa_data[*] rxa_valid rxa_cw}]
set_input_delay {*}$rxa_reference -max 1060 [get_ports {rxa_data[*] rxa_valid rxa_cw}]

# Receive B (east, upper half)
set_input_delay {*}$rxb_reference -min $receive_min [get_ports {rxb_data[*] rxb_valid rxb_cw}]
set_input_delay {*}$rxb_reference -max 1060 [get_ports {rxb_data[*] rxb_valid rxb_cw}]

# Transmit A (east, lower half) against tx_clk at our pin
set_output_delay {*}$tx_reference -min 0 [get_ports {txa_data[*] txa_cw}]
set_output_delay {*}$tx_reference -max 1060 [get_ports {txa_data[*] txa_cw}]
set_input_delay {*}$tx_reference -min 0 [get_ports txa_ready]
set_input_delay {*}$tx_reference -max 1060 [get_ports txa_ready]

# Transmit B (west, upper half)
set_output_delay {*}$tx_reference -min 0 [get_ports {txb_data[*] txb_cw}]
set_output_delay {*}$tx_reference -max 1060 [get_ports {txb_data[*] txb_cw}]
set_input_delay {*}$tx_reference -min 0 [get_ports txb_ready]
set_input_delay {*}$tx_reference -max 1060 [get_ports txb_ready]

# Trigger bus (north) against the mean arrival of core_clk at the port registers
set core_mean $mean_reference(core_clk)
set_input_delay {*}$core_mean -min 0 [get_ports {trig_in[*]}]
set_input_delay {*}$core_mean -max 550 [get_ports {trig_in[*]}]
set_output_delay {*}$core_mean -min 0 [get_ports {trig_out[*]}]
set_output_delay {*}$core_mean -max 550 [get_ports {trig_out[*]}]

# Register port (north) against the mean arrival of cfg_clk
set cfg_mean $mean_reference(cfg_clk)
set_input_delay {*}$cfg_mean -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_mean -max $register_port_delay [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$cfg_mean -min 0 [get_ports {reg_rdata[*] reg_ack}]
set_output_delay {*}$cfg_mean -max $register_port_delay [get_ports {reg_rdata[*] reg_ack}]

# Resets, each referred to its own domain's clock
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock tx_clk 0 [get_ports tx_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_input_delay -clock rxa_clk 0 [get_ports rxa_rst_n]
set_input_delay -clock rxb_clk 0 [get_ports rxb_rst_n]
set reset_ports [get_ports {core_rst_n tx_rst_n cfg_rst_n rxa_rst_n rxb_rst_n}]
# Resets are asserted asynchronously and released through each domain's reset synchronizer, so they keep only a bound.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# Resets are asynchronous to every clock, so they have no hold relation
set_false_path -hold -from $reset_ports

# Scan (south): chains 0 to 11 shift on core_clk, then one chain each on rxa_clk, rxb_clk, tx_clk and cfg_clk
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk rxa_clk rxb_clk tx_clk cfg_clk}
for {set chain 0} {$chain < 16} {incr chain} {
    set scan_reference $mean_reference([lindex $chain_clocks $chain])
    set_input_delay {*}$scan_reference -min 0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$scan_reference -max 200 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$scan_reference -min 0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$scan_reference -max 200 [get_ports "scan_out\[$chain\]"]
}
