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
