# Khella-FCJ lane, 1.2 GHz speed grade: the specification's limits for the level fcj_lane. The core
# clock's mission-mode period and the longest crossing bound are one 1.2 GHz core cycle; every other
# limit is the 1.0 GHz product's.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x34 = 1.2

# Crossing bounds: a core-launched Gray pointer can step in consecutive core cycles
[timing]
max_delay_ns = 0.8333

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rxa_clk"
modes = ["func"]
period_ns = 2.3527
uncertainty_ns = [0.010, 0.070]

[[timing.clock]]
name = "rxb_clk"
modes = ["func"]
period_ns = 2.3527
uncertainty_ns = [0.010, 0.070]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 2.3529
uncertainty_ns = [0.010, 0.070]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.400]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rxa_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.070]

[[timing.clock]]
name = "rxb_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.070]

[[timing.clock]]
name = "tx_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.070]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.400]

# Receive: launched by the PHY 1,060 ps after its recovered clock edge at our pin
[[timing.port]]
name = "rxa_data*"
modes = ["func"]
input_ns = [1.06, 1.06]
against = "pin"

[[timing.port]]
name = "rxa_valid"
modes = ["func"]
input_ns = [1.06, 1.06]
against = "pin"

[[timing.port]]
name = "rxa_cw"
modes = ["func"]
input_ns = [1.06, 1.06]
against = "pin"

[[timing.port]]
name = "rxb_data*"
modes = ["func"]
input_ns = [1.06, 1.06]
against = "pin"

[[timing.port]]
name = "rxb_valid"
modes = ["func"]
input_ns = [1.06, 1.06]
against = "pin"

[[timing.port]]
name = "rxb_cw"
modes = ["func"]
input_ns = [1.06, 1.06]
against = "pin"

# Transmit: 1,060 ps each way on tx_clk
[[timing.port]]
name = "txa_data*"
modes = ["func"]
output_ns = [0.0, 1.06]
against = "pin"

[[timing.port]]
name = "txa_cw"
modes = ["func"]
output_ns = [0.0, 1.06]
against = "pin"

[[timing.port]]
name = "txa_ready"
modes = ["func"]
input_ns = [0.0, 1.06]
against = "pin"

[[timing.port]]
name = "txb_data*"
modes = ["func"]
output_ns = [0.0, 1.06]
against = "pin"

[[timing.port]]
name = "txb_cw"
modes = ["func"]
output_ns = [0.0, 1.06]
against = "pin"

[[timing.port]]
name = "txb_ready"
modes = ["func"]
input_ns = [0.0, 1.06]
against = "pin"

# Trigger bus to the far capture block on core_clk, 550 ps each way
[[timing.port]]
name = "trig_in*"
modes = ["func"]
input_ns = [0.0, 0.55]
against = "mean"

[[timing.port]]
name = "trig_out*"
modes = ["func"]
output_ns = [0.0, 0.55]
against = "mean"

# Register port on cfg_clk, 10 ns each way
[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 10.0]
against = "mean"

[[timing.port]]
name = "reg_write"
modes = ["func"]
input_ns = [0.0, 10.0]
against = "mean"

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 10.0]
against = "mean"

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 10.0]
against = "mean"

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 10.0]
against = "mean"

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 10.0]
against = "mean"

# Throughput: one block per core cycle per direction, from the capacity run
[[goal]]
figure = "bench_core_blocks_per_kcycle"
min = 999

# Receive to transmit pins at zero programmed delay and nominal fill
[[goal]]
figure = "bench_zero_delay_latency_ns"
max = 60

# Outline frozen at RTL freeze: 210.06 x 141.48 um at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 29720
