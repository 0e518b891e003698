# ECO 2: the spent mark, a second patch applied after the jam limit's to a copy of the sources, and
# brought into release 1.2's routed database in metal only, on its spare cells.

ECO2_B = build/fcj_lane_eco2
ECO2_SRC = $(ECO2_B)/src
ECO2_PATCHES = $(ECO_PATCH) eco/spent_mark.patch
ECO2_START = $(ECO_FINAL)
ECO2_FINAL = $(ECO2_B)/3_splice

.PHONY: eco2-source eco2-synth eco2-map eco2 eco2-gds eco2-handoff eco2-update-views eco2-signoff eco2-spare-doc eco2-view-doc eco2-picture

$(ECO2_B)/stamps/source.sha: FORCE
	$(call update_hash,$(ECO2_PATCHES) $(ECO_SOURCES) design.json scripts/eco_source.py,)

# The patched copy: both patches in order
$(ECO2_SRC)/design.json: $(ECO2_B)/stamps/source.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	python3 scripts/eco_source.py --design design.json --prefix $(ECO2_SRC) --out $@

eco2-source: $(ECO2_SRC)/design.json

eco2-synth: $(ECO2_SRC)/design.json
	$(MAKE) --no-print-directory synth B=$(ECO2_B) DESIGN_JSON=$(ECO2_SRC)/design.json

# The mapped patch: changed endpoints against release 1.2's synthesized netlist, their new logic over
# release 1.2's routed netlist, on its free spare gates
ECO2_MAP = $(ECO2_B)/map/patch.tcl
ECO2_ROUTED_NETLIST = $(ECO_B)/handoff/$(DESIGN_TOP).v
ECO2_SPARE_CELLS = INV:INVx2_ASAP7_75t_R NAND2:NAND2x1_ASAP7_75t_R NOR2:NOR2x1_ASAP7_75t_R AND2:AND2x2_ASAP7_75t_R \
                   OR2:OR2x2_ASAP7_75t_R AOI22:AOI22x1_ASAP7_75t_R OAI22:OAI22x1_ASAP7_75t_R XOR2:XOR2x2_ASAP7_75t_R \
                   BUF:BUFx2_ASAP7_75t_R
# Nets whose driver has less setup slack than this in release 1.2's routed layout take no new pin:
# a long branch on a weak driver of the matcher's verdict path cost 85 ps (run r11's first layout).
ECO2_MIN_SLACK_PS = 100
# Spares left out: the inverter of group 3 of the matcher, whose two pins the router could not both
# reach between the held wires of release 1.2 (run r11); the nets that gave way there ran along the
# matcher's clock trunk and slowed its read data by 25 ps.
ECO2_SPARE_EXCLUDE = spare_match_3_1
ECO2_MAP_SETTINGS = LIB_SLOW ECO2_SPARE_CELLS ECO2_MIN_SLACK_PS ECO2_SPARE_EXCLUDE
ECO2_SLACK = $(ECO2_B)/map/net_slack.tsv

# Worst setup slack at every net's driver in release 1.2's routed layout, on its own parasitics
$(ECO2_B)/stamps/slack.sha: $(ECO2_START).odb FORCE
	$(call update_hash,$(ECO2_START).def $(ECO2_START).spef flow/net_slack.tcl $(BACKEND_FILES) $(SDC_FILES),$(BACKEND_SETTINGS))

$(ECO2_SLACK): $(ECO2_B)/stamps/slack.sha
	@mkdir -p $(ECO2_B)/map $(ECO2_B)/logs
	STAGE_IN=$(ECO2_START).odb STAGE_SPEF=$(ECO2_START).spef SLACK_OUT=$@.new \
	  $(call pnr_stage,flow/net_slack.tcl,$(ECO2_B)/logs/net_slack.log) > /dev/null 2>&1 || { tail -20 $(ECO2_B)/logs/net_slack.log; exit 1; }
	mv $@.new $@

$(ECO2_B)/stamps/map.sha: eco2-synth $(ECO2_ROUTED_NETLIST) $(ECO2_SLACK) FORCE
	$(call update_hash,$(ECO_B)/synth/$(DESIGN_TOP).v $(ECO2_B)/synth/$(DESIGN_TOP).v $(ECO2_ROUTED_NETLIST) $(ECO2_START).def $(ECO2_SLACK) \
	  $(ECO_B)/reports/eco_spares.tsv scripts/eco_spare_map.py scripts/eco_cones.py,$(ECO2_MAP_SETTINGS))

$(ECO2_MAP): $(ECO2_B)/stamps/map.sha
	rm -rf $(ECO2_B)/map/changed $(ECO2_B)/map/proof
	mkdir -p $(ECO2_B)/map
	PYTHONHASHSEED=0 python3 scripts/eco_spare_map.py --old $(ECO_B)/synth/$(DESIGN_TOP).v --new $(ECO2_B)/synth/$(DESIGN_TOP).v \
	  --routed $(ECO2_ROUTED_NETLIST) --def $(ECO2_START).def --spares $(ECO_B)/reports/eco_spares.tsv --lib $(LIB_SLOW) \
	  --spare-cells "$(ECO2_SPARE_CELLS)" --slack $(ECO2_SLACK) --min-slack $(ECO2_MIN_SLACK_PS) --exclude $(ECO2_SPARE_EXCLUDE) --inserted 'out:scan_out\[\d+\]' --work $(ECO2_B)/map \
	  --tcl $@.new --table $(ECO2_B)/map/gates.tsv > $(ECO2_B)/map/map.log 2>&1 || { tail -5 $(ECO2_B)/map/map.log; exit 1; }
	mv $@.new $@
	@grep -v '^eco_spare_map: u_trig' $(ECO2_B)/map/map.log | tail -3

eco2-map: $(ECO2_MAP)

# The metal-only stages on release 1.2's final routed database: the spares connected, the changed nets
# routed in a scratch database where every other net is held, and their wires spliced back
$(ECO2_B)/stamps/1_connect.sha: $(ECO2_START).odb $(ECO2_MAP) FORCE
	$(call update_hash,$(ECO2_START).def $(ECO2_MAP) flow/eco_metal.tcl flow/eco_lib.tcl $(BACKEND_FILES) $(SDC_FILES),$(ECO_ROUTE_SETTINGS))

$(ECO2_B)/1_connect.odb: $(ECO2_B)/stamps/1_connect.sha
	@mkdir -p $(ECO2_B)/logs $(ECO2_B)/reports
	STAGE_IN=$(ECO2_START).odb STAGE_OUT=$(ECO2_B)/1_connect REPORTS_DIR=$(ECO2_B)/reports ECO_SPARE_TCL=$(ECO2_MAP) \
	  $(call pnr_stage,flow/eco_metal.tcl,$(ECO2_B)/logs/1_connect.log) > /dev/null 2>&1 || { tail -30 $(ECO2_B)/logs/1_connect.log; exit 1; }
	@test -s $@
	@cat $(ECO2_B)/reports/eco_metal.txt

# $(call def_to_db,DEF,ODB,LOG)
def_to_db = DEF_IN=$(1) DB_OUT=$(2) $(call pnr_stage,flow/def_to_db.tcl,$(3)) > /dev/null 2>&1 || { tail -20 $(3); exit 1; }

$(ECO2_B)/stamps/2_route.sha: $(ECO2_B)/1_connect.odb FORCE
	$(call update_hash,$(ECO2_B)/1_connect.def $(ECO2_B)/1_connect.touched scripts/def_hold.py flow/def_to_db.tcl \
	  flow/eco_metal_route.tcl flow/eco_lib.tcl $(BACKEND_FILES) $(SDC_FILES),$(ECO_ROUTE_SETTINGS) TECH_LEF SC_LEF ADDITIONAL_LEFS)

$(ECO2_B)/2_route.def: $(ECO2_B)/stamps/2_route.sha
	python3 scripts/def_hold.py hold --def $(ECO2_B)/1_connect.def --nets $(ECO2_B)/1_connect.touched --lef $(TECH_LEF) \
	  --out $(ECO2_B)/2_scratch.def
	@$(call def_to_db,$(ECO2_B)/2_scratch.def,$(ECO2_B)/2_scratch.odb,$(ECO2_B)/logs/2_scratch.log)
	STAGE_IN=$(ECO2_B)/2_scratch.odb STAGE_OUT=$(ECO2_B)/2_route REPORTS_DIR=$(ECO2_B)/reports \
	  $(call pnr_stage,flow/eco_metal_route.tcl,$(ECO2_B)/logs/2_route.log) > /dev/null 2>&1 || { tail -30 $(ECO2_B)/logs/2_route.log; exit 1; }
	@test -s $@
	@cat $(ECO2_B)/reports/eco_metal_route.txt

$(ECO2_B)/stamps/3_splice.sha: $(ECO2_B)/2_route.def FORCE
	$(call update_hash,$(ECO2_B)/1_connect.def $(ECO2_B)/2_route.def $(ECO2_B)/2_route.released $(ECO2_B)/1_connect.touched scripts/def_hold.py \
	  flow/def_to_db.tcl flow/eco_metal_report.tcl $(BACKEND_FILES) $(SDC_FILES),$(ECO_ROUTE_SETTINGS) TECH_LEF SC_LEF ADDITIONAL_LEFS)

$(ECO2_B)/3_splice.odb: $(ECO2_B)/stamps/3_splice.sha
	python3 scripts/def_hold.py splice --def $(ECO2_B)/1_connect.def --nets $(ECO2_B)/1_connect.touched \
	  --replace $(ECO2_B)/2_route.released --routed $(ECO2_B)/2_route.def --changed $(ECO2_B)/3_splice.changed \
	  --out $(ECO2_B)/3_splice_in.def
	@$(call def_to_db,$(ECO2_B)/3_splice_in.def,$(ECO2_B)/3_splice_in.odb,$(ECO2_B)/logs/3_splice_in.log)
	STAGE_IN=$(ECO2_B)/3_splice_in.odb STAGE_OUT=$(ECO2_B)/3_splice REPORTS_DIR=$(ECO2_B)/reports ECO_TOUCHED=$(ECO2_B)/3_splice.changed \
	  ECO_PREFIX=eco2_ $(call pnr_stage,flow/eco_metal_report.tcl,$(ECO2_B)/logs/3_splice.log) > /dev/null 2>&1 || { tail -30 $(ECO2_B)/logs/3_splice.log; exit 1; }
	@test -s $@
	@grep core_clk $(ECO2_B)/reports/eco_metal_slack.txt

eco2: $(ECO2_B)/3_splice.odb

# Release 1.2's routed netlist, written by its hand-off. Inside release 1.2's own make, the hand-off
# rule itself builds it.
ifneq ($(B),$(ECO_B))
$(ECO2_ROUTED_NETLIST): $(ECO_FINAL).odb
	$(ECO_MAKE) $@
endif

# GDS, picture and hand-off views of the ECO 2 database, by the release's own rules
ECO2_MAKE = $(MAKE) --no-print-directory B=$(ECO2_B) FINAL=$(ECO2_FINAL) DESIGN_JSON=$(ECO2_SRC)/design.json

eco2-gds: eco2
	$(ECO2_MAKE) gds

eco2-handoff: eco2
	$(ECO2_MAKE) handoff

eco2-update-views: eco2
	$(ECO2_MAKE) update-views VIEWS_DIR=views

# As for release 1.2, the floorplan check and the cell mix read release 1.1's placed layout, whose
# outline, pins and places the frozen checks hold.
eco2-signoff: eco2-gds eco2-handoff
	$(ECO2_MAKE) signoff-database SIGNOFF_CONFIG=signoff/fcj_lane_eco2.toml FLOORPLAN_DEF=$(ECO_START:11_eco=8_detail_place).def TB_DIR=$(ECO2_SRC)/tb \
	  CELL_MIX_FLOORPLAN=$(ECO_START:11_eco=2_floorplan).def SCAN_STITCH_LOG=

eco2-view-doc: eco2-handoff
	$(ECO2_MAKE) view-doc RUN=$(RUN)

# The integration notes' spare table, with what each region has left after the ECO
eco2-spare-doc: $(ECO2_B)/3_splice.odb
	python3 scripts/spare_table.py --spares $(ECO_B)/reports/eco_spares.tsv --used $(ECO2_B)/map/gates.tsv --run $(RUN) > doc/spares.rst

# Placement picture with the spare gates that the ECO used (red) and the free ones (blue)
$(ECO2_B)/reports/layout_eco.png: $(ECO2_B)/3_splice.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $(ECO2_FINAL).def --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --new $$(cut -f4 $(ECO2_B)/map/gates.tsv | tail -n +2) --spare "spare_*" --new-size 8 --width 1000 --out $@

eco2-picture: $(ECO2_B)/reports/layout_eco.png
