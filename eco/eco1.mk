# ECO 1: the jam limit, a patch of the RTL and its tests applied to a copy, synthesized, and brought
# into release 1.1's routed database by the stages below. Release 1.1's own build is untouched.

ECO_B = build/fcj_lane_eco1
ECO_SRC = $(ECO_B)/src
ECO_PATCH = eco/jam_limit.patch
ECO_START = build/fcj_lane/11_eco
ECO_FINAL = $(ECO_B)/3_repair
ECO_SOURCES = $(shell git ls-files rtl tb model 2>/dev/null || find rtl tb model -type f)

.PHONY: eco1-source eco1-synth eco1 eco1-gds eco1-handoff eco1-update-views eco1-signoff eco1-spare-doc eco1-view-doc eco1-picture eco1-frozen-except

$(ECO_B)/stamps/source.sha: FORCE
	$(call update_hash,$(ECO_PATCH) $(ECO_SOURCES) design.json scripts/eco_source.py,)

# The patched copy: rtl, tb and model with the patch applied, and a design description naming them
$(ECO_SRC)/design.json: $(ECO_B)/stamps/source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	python3 scripts/eco_source.py --design design.json --prefix $(ECO_SRC) --out $@

eco1-source: $(ECO_SRC)/design.json

eco1-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory synth B=$(ECO_B) DESIGN_JSON=$(ECO_SRC)/design.json

# Changed cones, from release 1.1's netlist and the patched one
ECO_CONES = $(ECO_B)/cones/patch.tcl
ECO_OLD_NETLIST = build/fcj_lane/synth/$(DESIGN_TOP).v
ECO_CONES_SETTINGS = LIB_SLOW SCAN_FLOP_MAP

$(ECO_B)/stamps/cones.sha: eco1-synth FORCE
	$(call update_hash,$(ECO_OLD_NETLIST) $(ECO_B)/synth/$(DESIGN_TOP).v scripts/eco_cones.py,$(ECO_CONES_SETTINGS))

$(ECO_CONES): $(ECO_B)/stamps/cones.sha
	rm -rf $(ECO_B)/cones
	mkdir -p $(ECO_B)/cones
	python3 scripts/eco_cones.py --old $(ECO_OLD_NETLIST) --new $(ECO_B)/synth/$(DESIGN_TOP).v --lib $(LIB_SLOW) \
	  --scan-map "$(SCAN_FLOP_MAP)" --work $(ECO_B)/cones --tcl $@ --summary $(ECO_B)/cones/summary.tsv

# Stages on the routed database
ECO_PATCH_SETTINGS = $(LAYOUT_SETTINGS) FILL_CELLS SPARE_REGIONS SPARE_GROUPS_PER_REGION SPARE_GROUP_CELLS \
                     SPARE_GROUP_FLOPS SPARE_FLOP_CELL SPARE_TIE_CELL CTS_REGIONAL_GATES
ECO_ROUTE_SETTINGS = $(ROUTE_SETTINGS)

$(ECO_B)/stamps/1_patch.sha: $(ECO_START).odb $(ECO_CONES) FORCE
	$(call update_hash,$(ECO_START).def $(ECO_CONES) flow/eco_patch.tcl flow/eco_lib.tcl flow/eco_spares.tcl $(STAGE_FILES) $(SDC_FILES),$(ECO_PATCH_SETTINGS))

$(ECO_B)/1_patch.odb: $(ECO_B)/stamps/1_patch.sha
	@mkdir -p $(ECO_B)/logs $(ECO_B)/reports
	STAGE_IN=$(ECO_START).odb STAGE_OUT=$(ECO_B)/1_patch REPORTS_DIR=$(ECO_B)/reports ECO_CONES_TCL=$(ECO_CONES) \
	  $(call pnr_stage,flow/eco_patch.tcl,$(ECO_B)/logs/1_patch.log) > /dev/null 2>&1 || { tail -30 $(ECO_B)/logs/1_patch.log; exit 1; }
	@test -s $@
	@cat $(ECO_B)/reports/eco_patch.txt

$(ECO_B)/stamps/2_route.sha: $(ECO_B)/1_patch.odb FORCE
	$(call update_hash,$(ECO_B)/1_patch.def $(ECO_B)/1_patch.touched flow/eco_route.tcl flow/eco_lib.tcl $(BACKEND_FILES) $(SDC_FILES),$(ECO_ROUTE_SETTINGS))

$(ECO_B)/2_route.odb: $(ECO_B)/stamps/2_route.sha
	STAGE_IN=$(ECO_B)/1_patch.odb STAGE_OUT=$(ECO_B)/2_route REPORTS_DIR=$(ECO_B)/reports ECO_TOUCHED=$(ECO_B)/1_patch.touched \
	  $(call pnr_stage,flow/eco_route.tcl,$(ECO_B)/logs/2_route.log) > /dev/null 2>&1 || { tail -30 $(ECO_B)/logs/2_route.log; exit 1; }
	@test -s $@
	@cat $(ECO_B)/reports/eco_route.txt

$(ECO_B)/stamps/3_repair.sha: $(ECO_B)/2_route.odb FORCE
	$(call update_hash,$(ECO_B)/2_route.def $(ECO_B)/1_patch.touched $(ECO_CONES) flow/eco_repair.tcl flow/eco_lib.tcl $(BACKEND_FILES) $(SDC_FILES),$(ECO_ROUTE_SETTINGS))

$(ECO_B)/3_repair.odb: $(ECO_B)/stamps/3_repair.sha
	STAGE_IN=$(ECO_B)/2_route.odb STAGE_OUT=$(ECO_B)/3_repair REPORTS_DIR=$(ECO_B)/reports ECO_CONES_TCL=$(ECO_CONES) ECO_TOUCHED=$(ECO_B)/1_patch.touched \
	  $(call pnr_stage,flow/eco_repair.tcl,$(ECO_B)/logs/3_repair.log) > /dev/null 2>&1 || { tail -30 $(ECO_B)/logs/3_repair.log; exit 1; }
	@test -s $@
	@cat $(ECO_B)/reports/eco_repair.txt

eco1: $(ECO_B)/3_repair.odb

# GDS, picture and hand-off views of the ECO database, by the release's own rules
ECO_MAKE = $(MAKE) --no-print-directory B=$(ECO_B) FINAL=$(ECO_FINAL) DESIGN_JSON=$(ECO_SRC)/design.json

eco1-gds: eco1
	$(ECO_MAKE) gds

eco1-handoff: eco1
	$(ECO_MAKE) handoff

eco1-update-views: eco1
	$(ECO_MAKE) update-views VIEWS_DIR=views/release_1_2

# The floorplan check reads a placed layout, so it judges the start's, whose outline, pins and places
# the frozen check holds; the chains of the ECO's netlist are judged by the scan shift simulation,
# without the stitch stage's chain lengths, which the ECO's stitched flops lengthen.
eco1-signoff: eco1-gds eco1-handoff
	$(ECO_MAKE) signoff-database SIGNOFF_CONFIG=signoff/fcj_lane_eco1.toml FLOORPLAN_DEF=$(ECO_START:11_eco=8_detail_place).def TB_DIR=$(ECO_SRC)/tb \
	  CELL_MIX_FLOORPLAN=$(ECO_START:11_eco=2_floorplan).def SCAN_STITCH_LOG=

# The integration notes' tables of clock latency and port timing from the ECO's views
eco1-view-doc: eco1-handoff
	$(ECO_MAKE) view-doc RUN=$(RUN)

# The integration notes' table of spare groups, from the patch stage's spare report
eco1-spare-doc: $(ECO_B)/1_patch.odb
	python3 scripts/spare_table.py --spares $(ECO_B)/reports/eco_spares.tsv --run $(RUN) > doc/spares.rst

# Placement picture with the ECO's new cells (red) and spare cells (blue) marked
$(ECO_B)/reports/layout_eco.png: $(ECO_B)/3_repair.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $(ECO_FINAL).def --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --new "eco1_*" "u_match.g_rule*.jam_count_q*" "u_match.g_rule*.limit_q*" "u_match.action_written_q*" \
	  --spare "spare_*" --width 1000 --out $@

eco1-picture: $(ECO_B)/reports/layout_eco.png

# The frozen check's exceptions, by exact name, from the patch stage's swept list and its new sinks
eco1-frozen-except: $(ECO_B)/1_patch.odb
	python3 scripts/frozen_except.py --config signoff/fcj_lane_eco1.toml --swept $(ECO_B)/reports/eco_swept.tsv \
	  --sinks $(ECO_B)/reports/eco_new_flops.tsv $(ECO_B)/reports/eco_spares.tsv
