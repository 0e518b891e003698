include = "signoff/fcj_lane.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/fcj_lane/synth/fcj_lane.v"
def = "build/fcj_lane/11_eco.def"
gds = "build/fcj_lane/fcj_lane.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fcj_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcj_lane_shift.sdc"]

# Delay buffer macros
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# Ports: drivers and loads, scan, and the shift-mode budgets
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.2]

[[timing.port]]
name = "trig_in*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "trig_out*"
modes = ["shift"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "reg_req"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_write"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_addr*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_wdata*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_rdata*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_ack"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "rx*_data*"
modes = ["shift"]
input_ns = [0.0, 1.06]

[[timing.port]]
name = "rx*_valid"
modes = ["shift"]
input_ns = [0.0, 1.06]

[[timing.port]]
name = "rx*_cw"
modes = ["shift"]
input_ns = [0.0, 1.06]

[[timing.port]]
name = "tx*_data*"
modes = ["shift"]
output_ns = [0.0, 1.06]

[[timing.port]]
name = "tx*_cw"
modes = ["shift"]
output_ns = [0.0, 1.06]

[[timing.port]]
name = "tx*_ready"
modes = ["shift"]
input_ns = [0.0, 1.06]

# Crossings: every one from the specification's list, with its scheme

[[crossing]]
scheme = "synchroniser"
from = ["u_dir_a.u_rx_eb.pin_valid_q", "u_dir_a.u_rx_eb.read_gray_q", "u_dir_a.u_rx_eb.rx_activity_toggle", "u_dir_a.u_rx_eb.write_gray_q", "u_dir_a.u_tx_fifo.drained_tx_q", "u_dir_a.u_tx_fifo.read_gray_q", "u_dir_a.u_tx_fifo.underflow_ack_q", "u_dir_a.u_tx_fifo.underflow_req_q", "u_dir_a.u_tx_fifo.write_gray_q", "u_dir_b.u_rx_eb.pin_valid_q", "u_dir_b.u_rx_eb.read_gray_q", "u_dir_b.u_rx_eb.rx_activity_toggle", "u_dir_b.u_rx_eb.write_gray_q", "u_dir_b.u_tx_fifo.drained_tx_q", "u_dir_b.u_tx_fifo.read_gray_q", "u_dir_b.u_tx_fifo.underflow_ack_q", "u_dir_b.u_tx_fifo.underflow_req_q", "u_dir_b.u_tx_fifo.write_gray_q", "u_rate.g_port[*].ack_q", "u_rate.g_port[*].gate_gray_q", "u_rate.g_port[*].result_toggle_q", "u_rate.g_port[*].rx_toggle_q", "u_reg_port.request_q", "u_regs.port_ack"]
reason = "Gray pointers of the receive buffers and transmit FIFOs, link activity toggles, the receive pin register's valid flag, the transmit FIFO's drained flag, the rate monitor's gate number, clock toggle and result handshake, the underflow handshake and the register port's request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reg_port.u_rst_cfg.stage_q1", "u_reg_port.u_rst_cfg.stage_q2", "u_reg_port.u_rst_core.stage_q1", "u_reg_port.u_rst_core.stage_q2"]
reason = "the register port's reset ports, ANDed and released through a reset synchronizer on each side"

[[crossing]]
scheme = "reset"
from = ["rxb_rst_n"]
to = ["u_dir_b.u_rx_eb.u_core_ready_sync.stage_q1", "u_dir_b.u_rx_eb.u_rx_ready_sync.stage_q1"]
reason = "the release of each side of the receive buffer, carried to the other side as a level through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_dir_a.u_rx_eb.u_core_ready_sync.stage_q1", "u_dir_b.u_rx_eb.u_core_ready_sync.stage_q1", "u_dir_a.u_rx_eb.u_rx_ready_sync.stage_q1", "u_dir_b.u_rx_eb.u_rx_ready_sync.stage_q1"]
reason = "the release of each side of the receive buffer, carried to the other side as a level through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rxa_rst_n"]
to = ["u_dir_a.u_rx_eb.u_core_ready_sync.stage_q1", "u_dir_a.u_rx_eb.u_rx_ready_sync.stage_q1"]
reason = "the release of each side of the receive buffer, carried to the other side as a level through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rxa_rst_n", "rxb_rst_n", "tx_rst_n", "u_dir_a.u_rx_eb.u_core_reset.stage_q2", "u_dir_b.u_rx_eb.u_core_reset.stage_q2"]
reason = "reset ports asserted asynchronously and released through each domain's reset synchronizer; a reset of one side of a crossing is carried to the other"

[[crossing]]
scheme = "reset"
from = ["u_dir_a.u_rx_eb.u_rx_reset.stage_q2", "u_dir_b.u_rx_eb.u_rx_reset.stage_q2"]
reason = "the receive side's release of its buffer, carried to the core side as a level through a two-flop synchronizer, which holds the core side in reset until the receive side is out of its own, and to the idle control through another, which masks the activity flag's clear by the reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.port_write"]
to = ["u_regs.bus_write"]
reason = "the register request's held write flag, address and data, sampled once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.port_wdata"]
to = ["u_regs.bus_wdata"]
reason = "the register request's held write flag, address and data, sampled once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.port_addr"]
to = ["u_regs.bus_addr", "u_regs.gated_q", "u_regs.global_q", "u_regs.region_access"]
reason = "the register request's held write flag, address and data, sampled once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.port_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "held read data, sampled by the register port once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_rate.g_port[*].held_gray_q", "u_rate.g_port[*].held_start_q"]
to = ["u_rate.count_q", "u_rate.g_port[*].expect_q", "u_rate.g_port[*].scale_select_q", "u_rate.g_port[*].step_q", "u_rate.missing_q"]
reason = "the rate monitor's held count, gate number and start flag, sampled once the synchronized result toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_rate.g_port[*].held_count_q"]
to = ["u_rate.count_q"]
reason = "the rate monitor's held count, gate number and start flag, sampled once the synchronized result toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_dir_b.u_tx_fifo.underflow_held_q"]
to = ["u_dir_b.u_tx_fifo.underflows"]
reason = "the held underflow count, sampled once the synchronized underflow request changes"

[[crossing]]
scheme = "qualified"
from = ["u_dir_b.u_tx_fifo.g_entry[*].data_q"]
to = ["u_dir_b.u_tx_fifo.discarding_q", "u_dir_b.u_tx_fifo.frame_open_q", "u_dir_b.u_tx_fifo.from_fifo_q", "u_dir_b.u_tx_fifo.plain_q", "u_dir_b.u_tx_fifo.read_gray_q", "u_dir_b.u_tx_fifo.read_ptr_q"]
reason = "FIFO words, read only at entries that the synchronized Gray write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["u_dir_b.u_rx_eb.g_entry[*].data_q"]
to = ["u_dir_b.u_rx_eb.out_block", "u_dir_b.u_rx_eb.out_cw"]
reason = "FIFO words, read only at entries that the synchronized Gray write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["u_dir_a.u_tx_fifo.underflow_held_q"]
to = ["u_dir_a.u_tx_fifo.underflows"]
reason = "the held underflow count, sampled once the synchronized underflow request changes"

[[crossing]]
scheme = "qualified"
from = ["u_dir_a.u_tx_fifo.g_entry[*].data_q"]
to = ["u_dir_a.u_tx_fifo.discarding_q", "u_dir_a.u_tx_fifo.frame_open_q", "u_dir_a.u_tx_fifo.from_fifo_q", "u_dir_a.u_tx_fifo.plain_q", "u_dir_a.u_tx_fifo.read_gray_q", "u_dir_a.u_tx_fifo.read_ptr_q"]
reason = "FIFO words, read only at entries that the synchronized Gray write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["u_dir_a.u_rx_eb.g_entry[*].data_q"]
to = ["u_dir_a.u_rx_eb.out_block", "u_dir_a.u_rx_eb.out_cw"]
reason = "FIFO words, read only at entries that the synchronized Gray write pointer shows written"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Power: the workload window by default; the idle estimate runs the idle window by -D
[vars]
power_run = "test=workload"
power_from = "workload_start_ns"
power_to = "workload_end_ns"

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# Standard-cell power at the workload, 20% below release 1.0's 38.16 mW
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 30.5

# Hand-off views: the committed abstract and Liberty equal the ones that make handoff just wrote
[[rebuilt]]
committed = "views/fcj_lane.lef"
built = "build/fcj_lane/handoff/fcj_lane.lef"

[[rebuilt]]
committed = "views/fcj_lane_ss.lib"
built = "build/fcj_lane/handoff/fcj_lane_ss.lib"

[[rebuilt]]
committed = "views/fcj_lane_tt.lib"
built = "build/fcj_lane/handoff/fcj_lane_tt.lib"

[[rebuilt]]
committed = "views/fcj_lane_ff.lib"
built = "build/fcj_lane/handoff/fcj_lane_ff.lib"

# Faults: high-severity review findings brought back in the RTL
[[fault]]
patch = "tests/faults/delay_buf_no_forward.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/verdict_line_short.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/link_down_no_flush.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tx_fill_fixed_pair.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/verdict_line_hold.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/activity_bare_clock.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_shut_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rx_eb_core_early_release.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/crc_block_no_wait.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/comp_thresholds_low.patch"
fails = "bench"

# Finding 28 of the design review (the jam limit's review): a verdict judged in the cycle of an
# ACTION write lowers the written count, so a stop wraps the count to 255.
[[fault]]
patch = "tests/faults/write_cycle_lowers.patch"
command = "make unit UNIT_BENCHES=tb_fcj_jam_match UNIT_DIR=build/unit_fault"
says = "unit: 1 of 1 benches failed"

# Finding 35 of the design review (the spent mark's review): a line 4+i pulse that is not the last
# verdict's mark. The mark is given for every verdict of a limited rule.
[[fault]]
patch = "tests/faults/mark_every_verdict.patch"
command = "make lane-random-start LANE_DIR=build/lane_fault LANE_RUN=+test=jam LANE_SEEDS=1"
says = "lane-random-start: 1 of 1 seeds failed"

# A read of SCRATCH that loads the register with the read's write data: its write decode with the
# address term ORed in place of ANDed. Caught by the read_wdata test of the regs run.
[[fault]]
patch = "tests/faults/scratch_write_on_read.patch"
fails = "bench"
