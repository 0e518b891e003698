# Khella-FCJ lane: synthesis and layout

DESIGN_JSON ?= design.json
B ?= build/fcj_lane

include flow/settings.mk
include tools/tools.mk

# Top and sources come from the design description, so there is one list of RTL files.
design_key = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)"))["$(1)"]; print(" ".join(value) if isinstance(value, list) else value)')
ifneq ($(wildcard $(DESIGN_JSON)),)
export DESIGN_TOP := $(call design_key,top)
export RTL_FILES := $(call design_key,files)
endif

SDC_FUNC = constraints/fcj_lane_func.sdc
SDC_SHIFT = constraints/fcj_lane_shift.sdc
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT) constraints/fcj_lane_clocks.sdc constraints/fcj_lane_ports.sdc
export SDC_FILE = $(SDC_FUNC)
export SHIFT_SDC_FILE = $(SDC_SHIFT)

.PHONY: all ci run synth floorplan place cts spares route eco gds handoff update-views view-check view-doc spare-doc view-check-selftest signoff signoff-database ci-flow check-floorplan check-floorplan-selftest equiv early clean FORCE
all: place

# Stamps hold a hash of a stage's inputs, file contents and settings alike, and change only when
# that hash does, so a stage reruns on a real change and not on a newer date. Each make writes its
# own temporary file, since the sign-offs of make signoff run side by side and check the same stamps.
define update_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); } | sha256sum > $@.new.$$PPID
	@if cmp -s $@.new.$$PPID $@; then rm $@.new.$$PPID; else mv $@.new.$$PPID $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis
SYNTH_SETTINGS = SYNTH DESIGN_TOP LIB_SLOW ADDITIONAL_LIBS DONT_USE_CELLS TECH_LEF SC_LEF ADDITIONAL_LEFS SYNTH_EFFORT
export SYNTH_OUT = $(B)/synth
SYNTH_NETLIST = $(SYNTH_OUT)/$(DESIGN_TOP).v
export SYNTH_SDC = $(SDC_FUNC)

$(B)/stamps/synth.sha: FORCE
	$(call update_hash,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(DESIGN_JSON),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(B)/stamps/synth.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) is missing or lists none" >&2; exit 1; }
	@mkdir -p $(B)/logs
	$(SYNTH_RUN) > $(B)/logs/1_synth.log 2>&1 || { tail -20 $(B)/logs/1_synth.log; exit 1; }
	@grep -h -A12 -i "^cells" $(SYNTH_OUT)/synth_results.txt | head -12 || true

synth: $(SYNTH_NETLIST)

# Layout stages, each from the database of the one before
LAYOUT_SETTINGS = PNR PLATFORM_DIR LIB_SLOW ADDITIONAL_LIBS DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
FLOORPLAN_SETTINGS = $(LAYOUT_SETTINGS) TECH_LEF SC_LEF ADDITIONAL_LEFS CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN CORE_ROWS CORE_SITES \
                     SCAN_FLOP_MAP MACRO_NAME MACRO_CHANNEL MACRO_PAIR_GAP MACRO_HALO TAPCELL_DISTANCE TAP_CELL_NAME
SCAN_SWAP_SETTINGS = $(LAYOUT_SETTINGS) SCAN_FLOP_MAP
PINS_SETTINGS = $(LAYOUT_SETTINGS) PIN_LAYER_SIDES PIN_LAYER_TOP_BOTTOM PIN_TRACK_STEP MACRO_HALO
POWER_GRID_SETTINGS = $(LAYOUT_SETTINGS) MACRO_NAME PDN_RAIL_WIDTH PDN_M5_WIDTH PDN_M5_PITCH PDN_M6_WIDTH PDN_M6_PITCH PDN_M7_WIDTH PDN_M7_PITCH MACRO_HALO
GLOBAL_PLACE_SETTINGS = $(LAYOUT_SETTINGS) PLACE_DENSITY PLACE_SEED
SCAN_STITCH_SETTINGS = $(LAYOUT_SETTINGS) SCAN_CHAIN_CLOCKS TAP_CELL_NAME
DETAIL_PLACE_SETTINGS = $(LAYOUT_SETTINGS)

STAGE_FILES = flow/common.tcl
# $(call layout_stage,NUMBER_NAME,INPUT,SCRIPT,SETTINGS[,MORE_FILES])
define layout_stage
$(B)/stamps/$(1).sha: $(2) FORCE
	$$(call update_hash,$(2) $(3) $(STAGE_FILES) $(5) $(SDC_FILES),$$($(4)_SETTINGS))

$(B)/$(1).odb: $(B)/stamps/$(1).sha
	@mkdir -p $(B)/logs $(B)/reports
	STAGE_IN=$(2) STAGE_OUT=$(B)/$(1) REPORTS_DIR=$(B)/reports \
	  $$(call pnr_stage,$(3),$(B)/logs/$(1).log) > /dev/null 2>&1 || { tail -30 $(B)/logs/$(1).log; exit 1; }
	@test -s $$@
	@echo "$(1): done"
endef

$(eval $(call layout_stage,2_floorplan,$(SYNTH_NETLIST),flow/floorplan.tcl,FLOORPLAN))
$(eval $(call layout_stage,3_scan_swap,$(B)/2_floorplan.odb,flow/scan_swap.tcl,SCAN_SWAP))
$(eval $(call layout_stage,4_pins,$(B)/3_scan_swap.odb,flow/pins.tcl,PINS))
$(eval $(call layout_stage,5_power_grid,$(B)/4_pins.odb,flow/power_grid.tcl,POWER_GRID))
$(eval $(call layout_stage,6_global_place,$(B)/5_power_grid.odb,flow/global_place.tcl,GLOBAL_PLACE))
$(eval $(call layout_stage,7_scan_stitch,$(B)/6_global_place.odb,flow/scan_stitch.tcl,SCAN_STITCH))
$(eval $(call layout_stage,8_detail_place,$(B)/7_scan_stitch.odb,flow/detail_place.tcl,DETAIL_PLACE))

# Clock tree, spare cells, routing and ECO, timed at the slow and fast corners
BACKEND_FILES = flow/corners.tcl
BACKEND_SETTINGS = $(LAYOUT_SETTINGS) LIB_FAST CLOCK_WIRE_LAYER CLOCK_TRUNK_LAYERS CTS_GATE_MASTER CTS_REGIONAL_GATES SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
CTS_SETTINGS = $(BACKEND_SETTINGS) MACRO_NAME PORT_BUFFER_CELL CTS_TRUNK_CELL CTS_BRANCH_CELL CTS_BUFFERS CTS_MAX_SKEW CTS_LOCAL_GATE_CELL \
               CTS_CLUSTER_SIZE CTS_DELAY_CELL CTS_BALANCE_TOLERANCE CTS_TOOL_ARGS
SPARES_SETTINGS = $(BACKEND_SETTINGS) SPARE_REGIONS SPARE_GROUPS_PER_REGION SPARE_GROUP_CELLS SPARE_GROUP_FLOPS SPARE_FLOP_CELL \
                  SPARE_TIE_CELL SCAN_CHAIN_CLOCKS
ROUTE_SETTINGS = $(BACKEND_SETTINGS) ROUTE_THREADS ROUTE_LAYER_ADJUSTMENTS VIA_IN_PIN_MIN_LAYER VIA_IN_PIN_MAX_LAYER FILL_CELLS RCX_RULES
ECO_SETTINGS = $(ROUTE_SETTINGS)

$(eval $(call layout_stage,9_cts,$(B)/8_detail_place.odb,flow/cts.tcl,CTS,$(BACKEND_FILES)))
$(eval $(call layout_stage,9_spares,$(B)/9_cts.odb,flow/spares.tcl,SPARES,$(BACKEND_FILES) flow/eco_spares.tcl flow/eco_lib.tcl))
$(eval $(call layout_stage,10_route,$(B)/9_spares.odb,flow/route.tcl,ROUTE,$(BACKEND_FILES)))
$(eval $(call layout_stage,11_eco,$(B)/10_route.odb,flow/eco.tcl,ECO,$(BACKEND_FILES)))

floorplan: $(B)/5_power_grid.odb
place: $(B)/8_detail_place.odb
cts: $(B)/9_cts.odb
spares: $(B)/9_spares.odb
route: $(B)/10_route.odb
eco: $(B)/11_eco.odb

# CI: through global placement and scan stitching, then the checks
ci-flow: $(B)/7_scan_stitch.odb
	@mkdir -p $(B)/reports $(B)/logs
	@for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	  mode=$$(basename $$sdc .sdc); \
	  STAGE_IN=$(B)/7_scan_stitch.odb REPORTS_DIR=$(B)/reports SDC_FILE=$$sdc \
	    $(call pnr_stage,flow/ci_check.tcl,$(B)/logs/ci_check_$$mode.log) > /dev/null 2>&1; status=$$?; \
	  cat $(B)/reports/ci_check_$$mode.txt 2>/dev/null || tail -5 $(B)/logs/ci_check_$$mode.log; \
	  test $$status -eq 0 || exit 1; \
	done
	python3 scripts/check_floorplan.py --def $(B)/7_scan_stitch.def --settings flow/settings.mk --stage global

check-floorplan: $(B)/8_detail_place.odb
	python3 scripts/check_floorplan.py --def $(B)/8_detail_place.def --settings flow/settings.mk --stage placed

check-floorplan-selftest:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.mk --stage placed; then \
	  echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else echo "check_floorplan.py refused the bad floorplan, as it must"; fi

# Equivalence of the last netlist of the CI flow with the RTL
equiv: $(B)/7_scan_stitch.odb
	$(call equiv_run,$(B)/equiv,$(B)/7_scan_stitch.v,$(SYNTH_OUT)/synth_stages)

# Sign-off's early checks on a placed layout, by default the detailed placement
EARLY_DEF ?= $(B)/8_detail_place.def
early: $(EARLY_DEF:.def=.odb)
	signoff run signoff/fcj_lane.toml --early $(EARLY_DEF) --out $(B)/signoff_early

# Landing checks: the function part of sign-off, the flow through global placement with its checks,
# equivalence of that netlist, and the early sign-off checks on the same layout
ci:
	signoff run signoff/fcj_lane.toml --only lock,design,bench,coverage,mutants -j 6 --out $(B)/signoff_ci
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-selftest
	$(MAKE) equiv
	$(MAKE) early EARLY_DEF=$(B)/7_scan_stitch.def

# A script of one's own on a stage's database: make run SCRIPT=my.tcl STAGE=6_global_place
run:
	STAGE_IN=$(B)/$(STAGE).odb STAGE_OUT=$(B)/run REPORTS_DIR=$(B)/reports $(call pnr_stage,$(SCRIPT),$(B)/logs/run.log)

# GDS of the routed block, with the cells' layout merged in, and a picture of it
FINAL = $(B)/11_eco
PYTHON_EXE ?= python3
GDS = $(B)/$(DESIGN_TOP).gds
GDS_SETTINGS = TECH_LEF SC_LEF ADDITIONAL_LEFS GDS_FILES GDS_ALLOW_EMPTY KLAYOUT_TECH

$(B)/stamps/12_gds.sha: $(FINAL).odb FORCE
	$(call update_hash,$(FINAL).def flow/gds.py,$(GDS_SETTINGS))

$(GDS): $(B)/stamps/12_gds.sha
	$(PYTHON_EXE) flow/gds.py --def $(FINAL).def --top $(DESIGN_TOP) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) --allow-empty $(GDS_ALLOW_EMPTY) \
	  --out $@ > $(B)/logs/12_gds.log 2>&1 || { tail -20 $(B)/logs/12_gds.log; exit 1; }
	@tail -1 $(B)/logs/12_gds.log

$(B)/reports/layout.png: $(B)/stamps/12_gds.sha flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(FINAL).def PICTURE_FILE=$@ \
	  $(PICTURE_TOOL) -no_init -no_splash -exit -log $(B)/logs/12_picture.log flow/picture.tcl > /dev/null 2>&1 \
	  || { tail -20 $(B)/logs/12_picture.log; exit 1; }
	@test -s $@

gds: $(GDS) $(B)/reports/layout.png

# Hand-off views of the final layout, in $(HANDOFF). Liberty and SPEF come from a session for each
# corner, and the Liberty reads a copy of the mission constraints without the port drivers.
HANDOFF = $(B)/handoff
VIEWS_WORK = $(B)/views
VIEW_SDC = $(VIEWS_WORK)/$(DESIGN_TOP)_func.sdc
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_SETTINGS = DESIGN_TOP LIB_SLOW LIB_TYPICAL LIB_FAST ADDITIONAL_LIBS SET_RC_TCL RCX_RULES TAP_CELL_NAME FILL_CELLS
view_libs_ss = $(LIB_SLOW)
view_libs_tt = $(LIB_TYPICAL)
view_libs_ff = $(LIB_FAST)
view_sdc_func = $(SDC_FUNC)
view_sdc_shift = $(SDC_SHIFT)
HANDOFF_VIEWS = $(DESIGN_TOP).gds $(DESIGN_TOP).lef $(DESIGN_TOP).v $(DESIGN_TOP)_pg.v \
                $(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP)_$(corner).lib $(DESIGN_TOP)_$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),$(DESIGN_TOP)_$(mode).sdc)

# The first line of a text view names its generator, in place of the router's own line.
# $(call view_header,FILE,COMMENT_OPEN,COMMENT_CLOSE)
view_header = sed -i -e '1i $(2) Generated file, written by make handoff from the final layout. Do not edit.$(3)' \
                     -e '1{/generated-by/d}' $(1)

# $(call view_session,SCRIPT,LOG,VARIABLES)
view_session = STAGE_IN=$(FINAL).odb $(3) $(call pnr_stage,$(1),$(B)/logs/$(2).log) > /dev/null 2>&1 \
               || { tail -20 $(B)/logs/$(2).log; exit 1; }

$(B)/stamps/13_views.sha: $(FINAL).odb FORCE
	$(call update_hash,$(FINAL).def $(SDC_FILES) flow/views.tcl flow/views_block.tcl flow/views_sdc.tcl,$(VIEW_SETTINGS))

$(VIEW_SDC): $(B)/stamps/13_views.sha
	@mkdir -p $(VIEWS_WORK) $(B)/logs
	sed '/^ *set_driving_cell/d' constraints/fcj_lane_ports.sdc > $(VIEWS_WORK)/fcj_lane_ports.sdc
	sed 's|constraints/fcj_lane_ports.sdc|$(VIEWS_WORK)/fcj_lane_ports.sdc|' $(SDC_FUNC) > $@
	@grep -q '^source $(VIEWS_WORK)/fcj_lane_ports.sdc' $@ && ! grep -q set_driving_cell $@ constraints/fcj_lane_clocks.sdc \
	  || { echo "views: the mission constraints no longer take their port drivers from fcj_lane_ports.sdc alone" >&2; rm -f $@; exit 1; }

define view_corner
$(HANDOFF)/$(DESIGN_TOP)_$(1).lib $(HANDOFF)/$(DESIGN_TOP)_$(1).spef &: $(VIEW_SDC)
	@mkdir -p $(HANDOFF)
	@echo "views at corner $(1)"
	@$$(call view_session,flow/views.tcl,13_views_$(1),VIEW_CORNER=$(1) VIEW_LIBS="$$(view_libs_$(1))" VIEW_SDC=$(VIEW_SDC) \
	  VIEW_LIB=$(HANDOFF)/$(DESIGN_TOP)_$(1).lib VIEW_SPEF=$(HANDOFF)/$(DESIGN_TOP)_$(1).spef)
	@$$(call view_header,$(HANDOFF)/$(DESIGN_TOP)_$(1).lib,/*, */)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

define view_mode
$(HANDOFF)/$(DESIGN_TOP)_$(1).sdc: $(B)/stamps/13_views.sha $(HANDOFF)/$(DESIGN_TOP)_ss.spef
	@echo "constraints of mode $(1)"
	@$$(call view_session,flow/views_sdc.tcl,13_views_$(1),VIEW_MODE_SDC=$$(view_sdc_$(1)) \
	  VIEW_SPEF=$(HANDOFF)/$(DESIGN_TOP)_ss.spef VIEW_SDC_OUT=$$@)
	@$$(call view_header,$$@,#,)
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode,$(mode))))

$(HANDOFF)/$(DESIGN_TOP).lef $(HANDOFF)/$(DESIGN_TOP).v $(HANDOFF)/$(DESIGN_TOP)_pg.v &: $(B)/stamps/13_views.sha
	@mkdir -p $(HANDOFF)
	@echo "abstract and netlists"
	@$(call view_session,flow/views_block.tcl,13_views_block,VIEW_PHYSICAL_CELLS="$(TAP_CELL_NAME) $(FILL_CELLS)" \
	  VIEW_LEF=$(HANDOFF)/$(DESIGN_TOP).lef VIEW_NETLIST=$(HANDOFF)/$(DESIGN_TOP).v VIEW_PG_NETLIST=$(HANDOFF)/$(DESIGN_TOP)_pg.v)
	@$(call view_header,$(HANDOFF)/$(DESIGN_TOP).lef,#,)
	@$(call view_header,$(HANDOFF)/$(DESIGN_TOP).v,//,)
	@$(call view_header,$(HANDOFF)/$(DESIGN_TOP)_pg.v,//,)

$(HANDOFF)/$(DESIGN_TOP).gds: $(GDS)
	@mkdir -p $(HANDOFF)
	cp $(GDS) $@

handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	@cd $(HANDOFF) && ls -1 $(HANDOFF_VIEWS)

# Each corner's Liberty beside the routed timing of every port, both from the views' constraints
define view_check
$(VIEWS_WORK)/liberty_against_routed_$(1).rst: $(HANDOFF)/$(DESIGN_TOP)_$(1).lib $(HANDOFF)/$(DESIGN_TOP)_$(1).spef \
                                               flow/views_check.tcl flow/views_table.py
	@echo "routed timing of the ports at corner $(1)"
	@$$(call view_session,flow/views_check.tcl,13_views_check_$(1),VIEW_LIBS="$$(view_libs_$(1))" VIEW_SDC=$(VIEW_SDC) \
	  VIEW_SPEF=$(HANDOFF)/$(DESIGN_TOP)_$(1).spef CHECK_OUT=$(VIEWS_WORK)/routed_$(1).tsv)
	python3 flow/views_table.py --liberty $(HANDOFF)/$(DESIGN_TOP)_$(1).lib --routed $(VIEWS_WORK)/routed_$(1).tsv \
	  --ports-sdc $(VIEWS_WORK)/fcj_lane_ports.sdc --clocks-sdc constraints/fcj_lane_clocks.sdc \
	  --corner $(shell echo $(1) | tr a-z A-Z) > $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_check,$(corner))))

view-check: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/liberty_against_routed_$(corner).rst)
	@cat $(VIEWS_WORK)/liberty_against_routed_ss.rst

# The integration notes' tables of clock latency and port timing from view-check: make view-doc RUN=NAME
view-doc: view-check
	python3 scripts/view_doc.py --views $(VIEWS_WORK) --run $(RUN) --latency doc/latency.rst --ports doc/port_timing.rst

# The integration notes' table of spare groups, from the spare stage's report: make spare-doc RUN=NAME
spare-doc: $(B)/9_spares.odb
	python3 scripts/spare_table.py --spares $(B)/reports/eco_spares.tsv --run $(RUN) > doc/spares.rst

# The TT Liberty against the SS routing must fail.
view-check-selftest: $(VIEWS_WORK)/liberty_against_routed_ss.rst
	@if python3 flow/views_table.py --liberty $(HANDOFF)/$(DESIGN_TOP)_tt.lib --routed $(VIEWS_WORK)/routed_ss.tsv \
	    --ports-sdc $(VIEWS_WORK)/fcj_lane_ports.sdc --clocks-sdc constraints/fcj_lane_clocks.sdc \
	    > $(VIEWS_WORK)/selftest.rst 2> $(VIEWS_WORK)/selftest.log; then \
	  echo "view-check-selftest: passed the TT Liberty against the SS routing" >&2; exit 1; fi
	@tail -1 $(VIEWS_WORK)/selftest.log
	@grep -q 'figures of the Liberty are more than' $(VIEWS_WORK)/selftest.log || \
	  { echo "view-check-selftest: failed, but not on the figures" >&2; exit 1; }
	@echo "view-check-selftest: refused the Liberty of another corner, as it must"

# The abstract and the Liberty are committed in views/, and sign-off compares them with the ones just
# built ([[rebuilt]]). After a change of the layout: make update-views, and commit the copies. The
# views of earlier releases stand in views/release_1_1 to views/release_1_4.
COMMITTED_VIEWS = $(DESIGN_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP)_$(corner).lib)

VIEWS_DIR ?= views
update-views: $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS))
	@mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF)/$(DESIGN_TOP).lef views/
	cp $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN_TOP)_$(corner).lib) $(VIEWS_DIR)/

# Unit benches of the RTL (make unit, make unit-selftest)
include scripts/unit.mk

# Power breakdown of the workload (make load-rates, make power-table)
include scripts/power.mk

# Sign-off of a routed database, then the project's own checks on it. The own checks run whatever
# the verdict, and the target fails if any part failed.
PROJECT_CHECKS = xcheck scan-sim clock-report cell-mix idle-power unit
SIGNOFF_CONFIG ?= signoff/fcj_lane.toml
FLOORPLAN_DEF ?= $(B)/8_detail_place.def
CELL_MIX_FLOORPLAN ?= $(B)/2_floorplan.def
# The spare stage logs the chain lengths again, with its spare flops stitched in.
SCAN_STITCH_LOG ?= $(B)/logs/9_spares.log
TB_DIR ?= tb
signoff-database: handoff gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(B)/signoff || status=1; \
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --settings flow/settings.mk --stage placed || status=1; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory -f scripts/checks.mk -f scripts/unit.mk B=$(B) FINAL=$(FINAL) DESIGN_JSON=$(DESIGN_JSON) \
	    TB_DIR=$(TB_DIR) UNIT_DIR=$(B)/unit CHECKS=$(B)/checks SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) \
	    CELL_MIX_FLOORPLAN=$(CELL_MIX_FLOORPLAN) SCAN_STITCH_LOG=$(SCAN_STITCH_LOG) SCAN_NETLIST=$(HANDOFF)/$(DESIGN_TOP).v $$check || status=1; \
	done; \
	exit $$status

# The database from RTL to GDS, signed off, with the project's own checks
signoff: signoff-database

clean:
	rm -rf $(B)

FORCE:

include scripts/sweep.mk
