# Khella-FCJ lane, scan shift mode

set core_period 10000.0
set rx_period 10000.0
set tx_period 10000.0
set cfg_period 10000.0
source constraints/fcj_lane_clocks.sdc

# Shift mode: clock gates forced open through their test enable
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Half of the shifted cfg_clk period, since the 10 ns budget is a mission-mode figure.
set register_port_delay 5000.0
set pin_referenced 0
source constraints/fcj_lane_ports.sdc
