# Flow settings by stage, exported to the layout scripts as OpenROAD variables

# Platform
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_NAME = fakeram7_256x34
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export PLACE_SITE = asap7sc7p5t

# Liberty at the slow corner; the first file sets the units (ps, fF), the SRAM's view comes last.
lib_set = $(foreach group,AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz OA_$(1)_$(2)_nldm_211120.lib.gz SIMPLE_$(1)_$(2)_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group))
export SEQ_LIB_SLOW = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export LIB_SLOW_LVT = $(call lib_set,LVT,SS) $(SEQ_LIB_SLOW)
export LIB_SLOW_RVT = $(call lib_set,RVT,SS)
export LIB_SLOW_SLVT = $(call lib_set,SLVT,SS) $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
export LIB_SLOW = $(LIB_SLOW_LVT) $(LIB_SLOW_RVT)
export LIB_FAST = $(call lib_set,LVT,FF) $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib $(call lib_set,RVT,FF)
export LIB_TYPICAL = $(call lib_set,LVT,TT) $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib $(call lib_set,RVT,TT)
export ADDITIONAL_LIBS = $(LIB_DIR)/$(MACRO_NAME).lib

# Cells kept out of every stage: weak fingers, scan and clock-gate cells (kept for the scan swap and
# the RTL's own gates), and DFFHQx4, which has no scan twin.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# Synthesis
export SYNTH_VT = LVT RVT
export SYNTH_EFFORT = high

# Floorplan
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 2.16
# Outline frozen at RTL freeze: a core of 508 rows and 3,810 sites (205.74 x 137.16 um), a die of
# 210.06 x 141.48 um. CORE_UTILIZATION and CORE_ASPECT_RATIO set it first and no longer move it.
export CORE_ROWS = 508
export CORE_SITES = 3810
export SCAN_FLOP_AREA = 0.3645
export MACRO_CHANNEL = 10.0
export MACRO_PAIR_GAP = 6.0
export MACRO_HALO = 2.0
export TAPCELL_DISTANCE = 25
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L

# Pins
export PIN_LAYER_SIDES = M4
export PIN_LAYER_TOP_BOTTOM = M5
export PIN_TRACK_STEP = 4

# Power grid
export PDN_RAIL_WIDTH = 0.018
export PDN_M5_WIDTH = 0.12
export PDN_M5_PITCH = 5.4
export PDN_M6_WIDTH = 0.288
export PDN_M6_PITCH = 5.4
export PDN_M7_WIDTH = 0.544
export PDN_M7_PITCH = 21.6

# Routing layers, also read by the estimators
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.62
export PLACE_SEED = 42

# Scan: chain i shifts on clock i of this list, matching the scan port budgets of the constraints
export SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk \
                           core_clk core_clk core_clk core_clk rxa_clk rxb_clk tx_clk cfg_clk
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# Clock tree
export CLOCK_WIRE_LAYER = M5
export CLOCK_TRUNK_LAYERS = M6-M7
export CTS_GATE_MASTER = ICGx*_ASAP7_75t_*
# The four regional gates of the clock plan; every other gate is a local one below them
export CTS_REGIONAL_GATES = u_idle.u_cg_*
export CTS_LOCAL_GATE_CELL = ICGx5_ASAP7_75t_L
export CTS_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export CTS_BRANCH_CELL = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW = 40
export CTS_CLUSTER_SIZE = 24
export CTS_DELAY_CELL = BUFx4f_ASAP7_75t_L
export CTS_BALANCE_TOLERANCE = 6

# Timing repair from the tree on, in ps
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# Spare cells, placed after the clock tree: groups of gates and scan flops over each region, inputs
# tied low, outputs open. A region is a name and its instance patterns joined by commas. Gate and tie
# cells are named without their flavour and take the one that most of the region's cells use. The
# spare flop is the scan flop that DONT_USE_CELLS keeps from the other stages; a group's flops and a
# tie cell of their own stand beside the driver of a leaf of the region's tree that no local gate
# drives. 46 groups of 16 cells make 736 spares, about 1% of the placed cells.
export SPARE_REGIONS = dir_a:u_dir_a.* dir_b:u_dir_b.* match:u_match.* stats:u_stats.* \
                       shared:u_regs.*,u_reg_port.*,u_rate.*,u_idle.*,u_trig.*
export SPARE_GROUPS_PER_REGION = dir_a:15 dir_b:15 match:6 stats:6 shared:4
export SPARE_GROUP_CELLS = INVx2:2 NAND2x1:2 NOR2x1:2 AOI22x1:1 OAI22x1:1 AND2x2:1 OR2x2:1 XOR2x2:1 BUFx2:1
export SPARE_GROUP_FLOPS = 2
export SPARE_FLOP_CELL = SDFHx1_ASAP7_75t_L
export SPARE_TIE_CELL = TIELOx1

# Routing
export ROUTE_THREADS = 8
export ROUTE_LAYER_ADJUSTMENTS = M1 0.25 M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
# The router keeps its M1 vias inside the cells' pins. Left free, it can put M1 on both sides of a
# part of a pin one track wide, and a contact (V0) under that part is then narrower than its M1,
# which the kit's DRC deck refuses (rule V0.M1.AUX.3).
export VIA_IN_PIN_MIN_LAYER = M1
export VIA_IN_PIN_MAX_LAYER = M1
# Fill of both flavours, since a filler has to match the implant of its neighbours
fill_set = FILLERxp5_ASAP7_75t_$(1) FILLER_ASAP7_75t_$(1) DECAPx1_ASAP7_75t_$(1) DECAPx2_ASAP7_75t_$(1) \
           DECAPx4_ASAP7_75t_$(1) DECAPx6_ASAP7_75t_$(1) DECAPx10_ASAP7_75t_$(1)
export FILL_CELLS = $(call fill_set,L) $(call fill_set,R)
# The technology LEF has no antenna rules and the library no diode, so antenna repair has nothing to use.
export DIODE_CELL =

# GDS and picture
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                   $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
# The platform ships no layout of its fakeram macros, so they stay abstract cells in the GDS.
export GDS_ALLOW_EMPTY = fakeram7_*
export PICTURE_TOOL = openroad
export PICTURE_WIDTH = 2000

# Hand-off and sign-off
export SIGNOFF_CORES = 4
export PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_L
