# Clocks of both modes, times in ps

# Core
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Receive A and B
create_clock -name rxa_clk -period $rx_period [get_ports rxa_clk]
create_clock -name rxb_clk -period $rx_period [get_ports rxb_clk]
set_clock_uncertainty -setup 70 [get_clocks {rxa_clk rxb_clk}]
set_clock_uncertainty -hold 10 [get_clocks {rxa_clk rxb_clk}]

# Transmit
create_clock -name tx_clk -period $tx_period [get_ports tx_clk]
set_clock_uncertainty -setup 70 [get_clocks tx_clk]
set_clock_uncertainty -hold 10 [get_clocks tx_clk]

# Management
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 400 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The delay-buffer SRAM has only a typical view, so it carries 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# Crossings between the asynchronous clocks. Each one passes through a synchronizer or a handshake
# whose data are held, so it keeps a bound on its wire and no hold check.

# Receive A into core: write pointer in Gray code, rate count, link activity, reset bridge
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rxa_clk] -to [get_clocks core_clk]
# Receive A into core: asynchronous, no hold relation
set_false_path -hold -from [get_clocks rxa_clk] -to [get_clocks core_clk]
# Core into receive A: read pointer in Gray code, rate gate, reset bridge
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxa_clk]
# Core into receive A: asynchronous, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxa_clk]

# Receive B into core: write pointer in Gray code, rate count, link activity, reset bridge
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rxb_clk] -to [get_clocks core_clk]
# Receive B into core: asynchronous, no hold relation
set_false_path -hold -from [get_clocks rxb_clk] -to [get_clocks core_clk]
# Core into receive B: read pointer in Gray code, rate gate, reset bridge
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxb_clk]
# Core into receive B: asynchronous, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxb_clk]

# Core into transmit: FIFO write pointer in Gray code and the words it qualifies, reset bridge
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Core into transmit: asynchronous, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Transmit into core: FIFO read pointer in Gray code, underflow handshake, reset bridge
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# Transmit into core: asynchronous, no hold relation
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# Management into core: register request and its held address and data, reset bridge
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Management into core: asynchronous, no hold relation
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Core into management: acknowledge and its held read data, reset bridge
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Core into management: asynchronous, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
