include = "signoff/fcj_lane.limits.toml"
name = "fcj_lane_eco1"
design = "build/fcj_lane_eco1/src/design.json"
patience = 3

[files]
synth = "build/fcj_lane_eco1/synth/fcj_lane.v"
def = "build/fcj_lane_eco1/3_repair.def"
gds = "build/fcj_lane_eco1/fcj_lane.gds"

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
model = ["build/fcj_lane_eco1/src/tb/models/fakeram7_256x34.sv"]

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

# Hand-off views: the committed abstract, which is release 1.1's, and release 1.2's Liberty in
# views/release_1_2 equal the ones that make eco1-handoff just wrote
[[rebuilt]]
committed = "views/fcj_lane.lef"
built = "build/fcj_lane_eco1/handoff/fcj_lane.lef"

[[rebuilt]]
committed = "views/release_1_2/fcj_lane_ss.lib"
built = "build/fcj_lane_eco1/handoff/fcj_lane_ss.lib"

[[rebuilt]]
committed = "views/release_1_2/fcj_lane_tt.lib"
built = "build/fcj_lane_eco1/handoff/fcj_lane_tt.lib"

[[rebuilt]]
committed = "views/release_1_2/fcj_lane_ff.lib"
built = "build/fcj_lane_eco1/handoff/fcj_lane_ff.lib"

# Faults: high-severity review findings brought back in the RTL. The patched copy is made again
# from the faulty RTL, or the fault is put into the copy itself where the ECO's review found it.
[[fault]]
build = "make eco1-source"
patch = "tests/faults/delay_buf_no_forward.patch"
fails = "bench"

[[fault]]
build = "make eco1-source"
patch = "tests/faults/verdict_line_short.patch"
fails = "bench"

[[fault]]
build = "make eco1-source"
patch = "tests/faults/link_down_no_flush.patch"
fails = "bench"

[[fault]]
build = "make eco1-source"
patch = "tests/faults/tx_fill_fixed_pair.patch"
fails = "bench"

[[fault]]
build = "make eco1-source"
patch = "tests/faults/verdict_line_hold.patch"
fails = "bench"

[[fault]]
build = "make eco1-source"
patch = "tests/faults/activity_bare_clock.patch"
fails = "bench"

[[fault]]
build = "make eco1-source"
patch = "tests/faults/gate_shut_in_reset.patch"
fails = "bench"

[[fault]]
build = "make eco1-source"
patch = "tests/faults/rx_eb_core_early_release.patch"
fails = "bench"

[[fault]]
build = "make eco1-source"
patch = "tests/faults/crc_block_no_wait.patch"
fails = "bench"

[[fault]]
build = "make eco1-source"
patch = "tests/faults/comp_thresholds_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_write_cycle_lowers.patch"
command = "make unit DESIGN_JSON=build/fcj_lane_eco1/src/design.json TB_DIR=build/fcj_lane_eco1/src/tb UNIT_BENCHES=tb_fcj_jam_match UNIT_DIR=build/fcj_lane_eco1/unit_fault"
says = "unit: 1 of 1 benches failed"

# The ECO's start: release 1.1's final database, whose places, pins, outline and clock tree stay
[frozen]
start = "build/fcj_lane/11_eco.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
# Removed: the gates of the matcher's old cones, the old enables of the rules' mask gates and the
# repair buffers on them, which drive nothing once the new cones are in, each by name from the patch
# stage's swept list. Added as sinks of the clock tree: the jam limit's 40 registers and the 92 spare
# flops, each by name (make eco1-frozen-except writes the list).
# Generated by scripts/frozen_except.py from the patch stage's swept list and its new sinks. Do not edit.
except = [
  "rebuffer2308",
  "rebuffer2309",
  "rebuffer2310",
  "rebuffer2311",
  "rebuffer2312",
  "rebuffer4315",
  "rebuffer4316",
  "rebuffer4317",
  "rebuffer5721",
  "rebuffer5722",
  "rebuffer5723",
  "rebuffer5724",
  "rebuffer5777",
  "rebuffer5778",
  "rebuffer5779",
  "rebuffer5780",
  "rebuffer5814",
  "u_match._09142_",
  "u_match._09143_",
  "u_match._09144_",
  "u_match._09145_",
  "u_match._09146_",
  "u_match._09147_",
  "u_match._09148_",
  "u_match._09149_",
  "u_match._09150_",
  "u_match._09151_",
  "u_match._09152_",
  "u_match._09153_",
  "u_match._09154_",
  "u_match._09155_",
  "u_match._09156_",
  "u_match._09157_",
  "u_match._09158_",
  "u_match._09159_",
  "u_match._09160_",
  "u_match._09161_",
  "u_match._09167_",
  "u_match._09168_",
  "u_match._09169_",
  "u_match._10067_",
  "u_match._10068_",
  "u_match._10069_",
  "u_match._10070_",
  "u_match._10761_",
  "u_match._10762_",
  "u_match._10763_",
  "u_match._10764_",
  "u_match._10765_",
  "u_match._10766_",
  "u_match._10767_",
  "u_match._10768_",
  "u_match._10769_",
  "u_match._10770_",
  "u_match._10771_",
  "u_match._10772_",
  "u_match._10773_",
  "u_match._10774_",
  "u_match._10775_",
  "u_match._10776_",
  "u_match._10777_",
  "u_match._10778_",
  "u_match._10779_",
  "u_match._10780_",
  "u_match._10781_",
  "u_match._10782_",
  "u_match._10807_",
  "u_match._10808_",
  "u_match._10809_",
  "u_match._10810_",
  "u_match._10811_",
  "u_match._10812_",
  "u_match._10813_",
  "u_match._10814_",
  "u_match._10815_",
  "u_match._10816_",
  "u_match._10817_",
  "u_match._10818_",
  "u_match._10819_",
  "u_match._10820_",
  "u_match._10821_",
  "u_match._10822_",
  "u_match._10823_",
  "u_match._10824_",
  "u_match._10825_",
  "u_match._10826_",
  "u_match._10827_",
  "u_match._10828_",
  "u_match._10829_",
  "u_match._10830_",
  "u_match._10831_",
  "u_match._10832_",
  "u_match._10833_",
  "u_match._10834_",
  "u_match._10835_",
  "u_match._10836_",
  "u_match._10837_",
  "u_match._10838_",
  "u_match._10839_",
  "u_match._11112_",
  "u_match._11113_",
  "u_match._11114_",
  "u_match._11115_",
  "u_match._11116_",
  "u_match._11117_",
  "u_match._11118_",
  "u_match._11119_",
  "u_match._11120_",
  "u_match._11121_",
  "u_match._11122_",
  "u_match._11123_",
  "u_match._11165_",
  "u_match._11166_",
  "u_match._11167_",
  "u_match._11168_",
  "u_match._11169_",
  "u_match._11170_",
  "u_match._11171_",
  "u_match._11172_",
  "u_match._11173_",
  "u_match._11174_",
  "u_match._11175_",
  "u_match._11233_",
  "u_match._11234_",
  "u_match._11235_",
  "u_match._11236_",
  "u_match._11237_",
  "u_match._11238_",
  "u_match._11239_",
  "u_match._11240_",
  "u_match._11283_",
  "u_match._11284_",
  "u_match._11285_",
  "u_match._11286_",
  "u_match._11298_",
  "u_match._11300_",
  "u_match._11334_",
  "u_match._11335_",
  "u_match._11336_",
  "u_match._11337_",
  "u_match._11338_",
  "u_match._11339_",
  "u_match._11415_",
  "u_match._11416_",
  "u_match._11417_",
  "u_match._11418_",
  "u_match._11419_",
  "u_match._11420_",
  "u_match._11421_",
  "u_match._11422_",
  "u_match._11423_",
  "u_match._11424_",
  "u_match._11425_",
  "u_match._11426_",
  "u_match._11427_",
  "u_match._11428_",
  "u_match._11429_",
  "u_match._11430_",
  "u_match._11431_",
  "u_match._11432_",
  "u_match._11433_",
  "u_match._11437_",
  "u_match._11438_",
  "u_match._11439_",
  "u_match._11440_",
  "u_match._11441_",
  "u_match._11442_",
  "u_match._11443_",
  "u_match._11444_",
  "u_match._11445_",
  "u_match._11446_",
  "u_match._11496_",
  "u_match._11497_",
  "u_match._11498_",
  "u_match._11499_",
  "u_match._11500_",
  "u_match._11501_",
  "u_match._11502_",
  "u_match._11503_",
  "u_match._11504_",
  "u_match._11505_",
  "u_match._11506_",
  "u_match._11507_",
  "u_match._11508_",
  "u_match._11509_",
  "u_match._11510_",
  "u_match._11511_",
  "u_match._11512_",
  "u_match._11513_",
  "u_match._11514_",
  "u_match._11515_",
  "u_match._11516_",
  "u_match._11517_",
  "u_match._11518_",
  "u_match._11519_",
  "u_match._11520_",
  "u_match._11521_",
  "u_match._11522_",
  "u_match._11523_",
  "u_match._11524_",
  "u_match._11525_",
  "u_match._11526_",
  "u_match._11527_",
  "u_match._11528_",
  "u_match._11529_",
  "u_match._11530_",
  "u_match._11531_",
  "u_match._11532_",
  "u_match._11533_",
  "u_match._11534_",
  "u_match._11535_",
  "u_match._11536_",
  "u_match._11537_",
  "u_match._11538_",
  "u_match._11539_",
  "u_match._11540_",
  "u_match._11541_",
  "u_match._11692_",
  "u_match._11693_",
  "u_match._11694_",
  "u_match._11695_",
  "u_match._11696_",
  "u_match._11697_",
  "u_match._11698_",
  "u_match._11699_",
  "u_match._11700_",
  "u_match._11701_",
  "u_match._11702_",
  "u_match._11703_",
  "u_match._11704_",
  "u_match._11705_",
  "u_match._11706_",
  "u_match._11707_",
  "u_match._11708_",
  "u_match._11709_",
  "u_match._11710_",
  "u_match._11793_",
  "u_match._11794_",
  "u_match._11795_",
  "u_match._11796_",
  "u_match._11797_",
  "u_match._11798_",
  "u_match._11820_",
  "u_match._11821_",
  "u_match._11822_",
  "u_match._12699_",
  "u_match._12847_",
  "u_match._12848_",
  "u_match._12849_",
  "u_match._12850_",
  "u_match._12851_",
  "u_match._13343_",
  "u_match._13344_",
  "u_match._13345_",
  "u_match._13346_",
  "u_match._13347_",
  "u_match._13788_",
  "u_match.g_rule[0].u_cg_mask._02_",
  "u_match.g_rule[1].u_cg_mask._02_",
  "u_match.g_rule[2].u_cg_mask._02_",
  "u_match.g_rule[3].u_cg_mask._02_",
  "spare_dir_a_0_13",
  "spare_dir_a_0_14",
  "spare_dir_a_10_13",
  "spare_dir_a_10_14",
  "spare_dir_a_11_13",
  "spare_dir_a_11_14",
  "spare_dir_a_12_13",
  "spare_dir_a_12_14",
  "spare_dir_a_13_13",
  "spare_dir_a_13_14",
  "spare_dir_a_14_13",
  "spare_dir_a_14_14",
  "spare_dir_a_1_13",
  "spare_dir_a_1_14",
  "spare_dir_a_2_13",
  "spare_dir_a_2_14",
  "spare_dir_a_3_13",
  "spare_dir_a_3_14",
  "spare_dir_a_4_13",
  "spare_dir_a_4_14",
  "spare_dir_a_5_13",
  "spare_dir_a_5_14",
  "spare_dir_a_6_13",
  "spare_dir_a_6_14",
  "spare_dir_a_7_13",
  "spare_dir_a_7_14",
  "spare_dir_a_8_13",
  "spare_dir_a_8_14",
  "spare_dir_a_9_13",
  "spare_dir_a_9_14",
  "spare_dir_b_0_13",
  "spare_dir_b_0_14",
  "spare_dir_b_10_13",
  "spare_dir_b_10_14",
  "spare_dir_b_11_13",
  "spare_dir_b_11_14",
  "spare_dir_b_12_13",
  "spare_dir_b_12_14",
  "spare_dir_b_13_13",
  "spare_dir_b_13_14",
  "spare_dir_b_14_13",
  "spare_dir_b_14_14",
  "spare_dir_b_1_13",
  "spare_dir_b_1_14",
  "spare_dir_b_2_13",
  "spare_dir_b_2_14",
  "spare_dir_b_3_13",
  "spare_dir_b_3_14",
  "spare_dir_b_4_13",
  "spare_dir_b_4_14",
  "spare_dir_b_5_13",
  "spare_dir_b_5_14",
  "spare_dir_b_6_13",
  "spare_dir_b_6_14",
  "spare_dir_b_7_13",
  "spare_dir_b_7_14",
  "spare_dir_b_8_13",
  "spare_dir_b_8_14",
  "spare_dir_b_9_13",
  "spare_dir_b_9_14",
  "spare_match_0_13",
  "spare_match_0_14",
  "spare_match_1_13",
  "spare_match_1_14",
  "spare_match_2_13",
  "spare_match_2_14",
  "spare_match_3_13",
  "spare_match_3_14",
  "spare_match_4_13",
  "spare_match_4_14",
  "spare_match_5_13",
  "spare_match_5_14",
  "spare_shared_0_13",
  "spare_shared_0_14",
  "spare_shared_1_13",
  "spare_shared_1_14",
  "spare_shared_2_13",
  "spare_shared_2_14",
  "spare_shared_3_13",
  "spare_shared_3_14",
  "spare_stats_0_13",
  "spare_stats_0_14",
  "spare_stats_1_13",
  "spare_stats_1_14",
  "spare_stats_2_13",
  "spare_stats_2_14",
  "spare_stats_3_13",
  "spare_stats_3_14",
  "spare_stats_4_13",
  "spare_stats_4_14",
  "spare_stats_5_13",
  "spare_stats_5_14",
  "u_match.action_written_q[0]$_SDFF_PP0_",
  "u_match.action_written_q[1]$_SDFF_PP0_",
  "u_match.action_written_q[2]$_SDFF_PP0_",
  "u_match.action_written_q[3]$_SDFF_PP0_",
  "u_match.g_rule[0].jam_count_q[0]$_SDFFE_PP0P_",
  "u_match.g_rule[0].jam_count_q[1]$_SDFFE_PP0P_",
  "u_match.g_rule[0].jam_count_q[2]$_SDFFE_PP0P_",
  "u_match.g_rule[0].jam_count_q[3]$_SDFFE_PP0P_",
  "u_match.g_rule[0].jam_count_q[4]$_SDFFE_PP0P_",
  "u_match.g_rule[0].jam_count_q[5]$_SDFFE_PP0P_",
  "u_match.g_rule[0].jam_count_q[6]$_SDFFE_PP0P_",
  "u_match.g_rule[0].jam_count_q[7]$_SDFFE_PP0P_",
  "u_match.g_rule[0].limit_q$_SDFFE_PP0P_",
  "u_match.g_rule[1].jam_count_q[0]$_SDFFE_PP0P_",
  "u_match.g_rule[1].jam_count_q[1]$_SDFFE_PP0P_",
  "u_match.g_rule[1].jam_count_q[2]$_SDFFE_PP0P_",
  "u_match.g_rule[1].jam_count_q[3]$_SDFFE_PP0P_",
  "u_match.g_rule[1].jam_count_q[4]$_SDFFE_PP0P_",
  "u_match.g_rule[1].jam_count_q[5]$_SDFFE_PP0P_",
  "u_match.g_rule[1].jam_count_q[6]$_SDFFE_PP0P_",
  "u_match.g_rule[1].jam_count_q[7]$_SDFFE_PP0P_",
  "u_match.g_rule[1].limit_q$_SDFFE_PP0P_",
  "u_match.g_rule[2].jam_count_q[0]$_SDFFE_PP0P_",
  "u_match.g_rule[2].jam_count_q[1]$_SDFFE_PP0P_",
  "u_match.g_rule[2].jam_count_q[2]$_SDFFE_PP0P_",
  "u_match.g_rule[2].jam_count_q[3]$_SDFFE_PP0P_",
  "u_match.g_rule[2].jam_count_q[4]$_SDFFE_PP0P_",
  "u_match.g_rule[2].jam_count_q[5]$_SDFFE_PP0P_",
  "u_match.g_rule[2].jam_count_q[6]$_SDFFE_PP0P_",
  "u_match.g_rule[2].jam_count_q[7]$_SDFFE_PP0P_",
  "u_match.g_rule[2].limit_q$_SDFFE_PP0P_",
  "u_match.g_rule[3].jam_count_q[0]$_SDFFE_PP0P_",
  "u_match.g_rule[3].jam_count_q[1]$_SDFFE_PP0P_",
  "u_match.g_rule[3].jam_count_q[2]$_SDFFE_PP0P_",
  "u_match.g_rule[3].jam_count_q[3]$_SDFFE_PP0P_",
  "u_match.g_rule[3].jam_count_q[4]$_SDFFE_PP0P_",
  "u_match.g_rule[3].jam_count_q[5]$_SDFFE_PP0P_",
  "u_match.g_rule[3].jam_count_q[6]$_SDFFE_PP0P_",
  "u_match.g_rule[3].jam_count_q[7]$_SDFFE_PP0P_",
  "u_match.g_rule[3].limit_q$_SDFFE_PP0P_",
]
reason = "a functional ECO on release 1.1's routed database: the old cones' gates are swept, and the new and spare flops join existing leaves of the tree"

# The ECO's own targets, set from the patch's synthesized size (638 gates and 40 registers in the
# changed cones, about 260 gates of the old cones left driving nothing) and the spare plan (690 cells)
# before the layout run of r9, with room for up to 1,000 repair buffers and the nets that they cut.
# Run r10 gave the spare flops tie cells of their own (736 spares), which leaves room for 986.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2400

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "nets_rerouted"
max = 5000
