# Khella-FCJ lane, mission mode

set core_period 1000.0
set rx_period 2352.7
set tx_period 2352.9
set cfg_period 20000.0
source constraints/fcj_lane_clocks.sdc

# Mission mode: test control and scan shift held off
set_case_analysis 0 [get_ports test_mode]
# Mission mode: scan flops capture their functional data
set_case_analysis 0 [get_ports scan_en]

set register_port_delay 10000.0
set pin_referenced 1
source constraints/fcj_lane_ports.sdc
