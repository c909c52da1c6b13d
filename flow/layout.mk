LAYOUT_BUILD ?= $(DESIGN_DIR)
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(FLOW_SDC)
LAYOUT_SDC_INPUTS ?= $(LAYOUT_SDC)
LAYOUT_TIMING_SDC ?= constraints/collagen_func.sdc
LAYOUT_CONFIG := flow/config.mk
LAYOUT_VIEWER ?= openroad
LAYOUT += place congestion cts route eco final

LAYOUT_STAMPS = $(LAYOUT_BUILD)/stamps
LAYOUT_WORK = $(abspath $(LAYOUT_BUILD)/flow)
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/ihp-sg13g2/collagen/base

FLOORPLAN_DB = $(LAYOUT_BUILD)/floorplan/$(TOP).odb
PLACE_DB = $(LAYOUT_BUILD)/place/$(TOP).odb
PLACE_DEF = $(LAYOUT_BUILD)/place/$(TOP).def
PLACE_NETLIST = $(LAYOUT_BUILD)/place/$(TOP).v
PLACE_TIMING = $(LAYOUT_BUILD)/place/timing_slow.rpt
CONGESTION_REPORT = $(LAYOUT_BUILD)/congestion/overflow.rpt
CTS_DB = $(LAYOUT_BUILD)/cts/$(TOP).odb
ROUTE_DB = $(LAYOUT_BUILD)/route/$(TOP).odb
FINAL_DIR = $(LAYOUT_BUILD)/final
FINAL_DB = $(FINAL_DIR)/$(TOP).odb
ECO_DIR = $(LAYOUT_BUILD)/eco
# Pins that sign-off's extraction found short of hold at fast on the standard part's layout of
# run 66, func and shift modes alike (-0.011 ns). The ECO stage puts a delay cell in front of
# each; the derivatives list none.
ECO_HOLD_PINS ?= u_core.g_bank[3].u_bank.u_high.u_macro/A_DIN[37]
# Load pins that move behind a buffer at their driver, where sign-off's extraction read the
# driver over its capacitance limit; the standard part lists none.
ECO_LOAD_PINS ?=
# Instances that take a stronger cell of the same function, where sign-off's extraction found a
# path short of setup, as pairs of instance and cell; the standard part lists none.
ECO_SIZE_CELLS ?=
# Clock gates whose branch of the tree is rebuilt, as pairs of gate and clock. On the standard
# part's layout of run 83 the tree builder gave the eight registers of lane 0's alignment row 65
# a branch of ten levels that ran out 1.4 mm and back, and they came 3.06 to 3.33 ns after
# clk_core at slow, against 2.39 ns for the earliest sink (skew limit 0.6 ns). The derivatives
# list none.
ECO_CLOCK_GATES ?= u_core.g_lane[0].u_align.g_row[65].u_gate.u_cell clk_core
LAYOUT_ECO_FIXES ?= $(if $(strip $(ECO_HOLD_PINS)),flow/eco_hold.tcl) $(if $(strip $(ECO_LOAD_PINS)),flow/eco_load.tcl) \
    $(if $(strip $(ECO_SIZE_CELLS)),flow/eco_size.tcl) $(if $(strip $(ECO_CLOCK_GATES)),flow/eco_clock_branch.tcl)
PNR_EXTRACT_ARGS ?=

FLOORPLAN_SCRIPTS = flow/outline.tcl flow/dont_touch.tcl flow/pad_ring.tcl flow/tracks.tcl \
    flow/fastroute.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/outline.tcl flow/place_setup.tcl flow/spares.tcl flow/spare_islands.tcl flow/channel_release.tcl \
    flow/place_check.tcl $(wildcard flow/scan_stitch.tcl)
CTS_SCRIPTS = flow/clock_prepare.tcl flow/clock_leaves.tcl flow/clock_branches.tcl flow/clock_trim.tcl flow/clock_repair.tcl flow/clock_report.tcl
ROUTE_SCRIPTS = flow/route_layers.tcl flow/route_gate.tcl flow/route_decap.tcl flow/route_check.tcl
FINAL_SCRIPTS = flow/final_write.tcl flow/gds_finish.py flow/gds_fill.py
ECO_SCRIPTS = flow/eco.tcl flow/route_decap.tcl

# The flow runs in a make of its own, with the place-and-route tool that tools/tools.mk
# exports as OPENROAD_EXE. Pictures come from the open viewer, which reads the DEF. The flow's
# steps named in one call run one after another even under a parallel make, since they do not
# name each other as prerequisites.
LAYOUT_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) WORK_HOME=$(LAYOUT_WORK) \
    SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC))
LAYOUT_RUN = $(LAYOUT_FLOW) run RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) RUN_SCRIPT=$(abspath $(1))
# The seal ring and fill are added to the GDS alone, with the kit's own cells and fill scripts.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
LAYOUT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
LAYOUT_DRAW = QT_QPA_PLATFORM=offscreen $(LAYOUT_FLOW) run OPENROAD_EXE=$(shell command -v $(LAYOUT_VIEWER)) \
    RUN_LOG_NAME_STEM=picture RUN_SCRIPT=$(abspath flow/picture.tcl)

.PHONY: layout-tool floorplan place place-timing congestion cts route final eco eco-trial layout-clean

layout-tool:
	@test -x "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE names no program: include tools/tools.mk"; exit 1; }

# STAMPS
# A stage is redone when the content of its inputs changes: its netlist and constraints,
# its scripts, the settings under its heading in config.mk, and the stamp of the stage
# before it.
layout_settings = awk '/^\# $(1)$$/ { keep = 1; next } /^\# [A-Z][A-Z ]*$$/ { keep = 0 } keep' $(LAYOUT_CONFIG)

$(LAYOUT_STAMPS)/floorplan.sha256: $(LAYOUT_NETLIST) FORCE
	$(call content_stamp,sha256sum $(LAYOUT_NETLIST) $(LAYOUT_SDC_INPUTS) $(FLOORPLAN_SCRIPTS) && \
	    $(call layout_settings,DESIGN) | sha256sum && $(call layout_settings,FLOORPLAN) | sha256sum && \
	    echo "cell area at freeze $(LAYOUT_CELL_AREA)" && echo "part settings $(LAYOUT_PART_SETTINGS)")

$(LAYOUT_STAMPS)/place.sha256: $(LAYOUT_STAMPS)/floorplan.sha256 FORCE
	$(call content_stamp,cat $< && sha256sum $(PLACE_SCRIPTS) && $(call layout_settings,PLACE) | sha256sum)

$(LAYOUT_STAMPS)/place_timing.sha256: $(LAYOUT_STAMPS)/place.sha256 FORCE
	$(call content_stamp,cat $< && sha256sum flow/place_timing.tcl $(LAYOUT_TIMING_SDC))

$(LAYOUT_STAMPS)/congestion.sha256: $(LAYOUT_STAMPS)/place.sha256 FORCE
	$(call content_stamp,cat $< && sha256sum flow/congestion.tcl flow/route_layers.tcl flow/picture.tcl)

$(LAYOUT_STAMPS)/cts.sha256: $(LAYOUT_STAMPS)/place.sha256 FORCE
	$(call content_stamp,cat $< && sha256sum $(CTS_SCRIPTS) $(LAYOUT_TIMING_SDC) && $(call layout_settings,CTS) | sha256sum && \
	    echo "part settings $(LAYOUT_PART_SETTINGS)")

$(LAYOUT_STAMPS)/route.sha256: $(LAYOUT_STAMPS)/cts.sha256 FORCE
	$(call content_stamp,cat $< && sha256sum $(ROUTE_SCRIPTS) && $(call layout_settings,ROUTE) | sha256sum)

$(LAYOUT_STAMPS)/final.sha256: $(LAYOUT_STAMPS)/eco.sha256 FORCE
	$(call content_stamp,cat $< && sha256sum $(FINAL_SCRIPTS) flow/picture.tcl && $(call layout_settings,FINAL) | sha256sum)

$(LAYOUT_STAMPS)/eco.sha256: $(LAYOUT_STAMPS)/route.sha256 FORCE
	$(call content_stamp,cat $< && sha256sum $(ECO_SCRIPTS) $(LAYOUT_ECO_FIXES)$(if $(strip $(ECO_HOLD_PINS)), && echo '$(ECO_HOLD_PINS)')$(if $(strip $(ECO_LOAD_PINS)), && echo '$(ECO_LOAD_PINS)')$(if $(strip $(ECO_SIZE_CELLS)), && echo '$(ECO_SIZE_CELLS)')$(if $(strip $(ECO_CLOCK_GATES)), && echo '$(ECO_CLOCK_GATES)'))

# FLOORPLAN
# pads, scan flops, macros, rows and the power grid
$(FLOORPLAN_DB): $(LAYOUT_STAMPS)/floorplan.sha256 | layout-tool
	mkdir -p $(LAYOUT_RESULTS) $(@D)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth do-floorplan
	cp $(LAYOUT_RESULTS)/2_floorplan.odb $@

floorplan: $(FLOORPLAN_DB)

# PLACE
# Global and detailed placement, then the checks, which write the DEF only if they pass.
$(PLACE_DB): $(LAYOUT_STAMPS)/place.sha256 | $(FLOORPLAN_DB) layout-tool
	mkdir -p $(@D)
	rm -f $(PLACE_DEF) $@
	$(LAYOUT_FLOW) do-place
	LAYOUT_DEF=$(abspath $(PLACE_DEF)) LAYOUT_NETLIST_OUT=$(abspath $(PLACE_NETLIST)) \
	    LAYOUT_REPORT=$(abspath $(@D)/checks.rpt) $(call LAYOUT_RUN,flow/place_check.tcl)
	@test -f $(PLACE_DEF) || { cat $(@D)/checks.rpt; echo "place: checks failed"; exit 1; }
	LAYOUT_DEF=$(abspath $(PLACE_DEF)) LAYOUT_IMAGE=$(abspath $(@D)/layout.png) $(LAYOUT_DRAW)
	cp $(LAYOUT_RESULTS)/3_place.odb $@

place: $(PLACE_DB)

$(PLACE_TIMING): $(LAYOUT_STAMPS)/place_timing.sha256 | $(PLACE_DB) layout-tool
	LAYOUT_TIMING_SDC="$(abspath $(LAYOUT_TIMING_SDC))" LAYOUT_REPORT=$(abspath $@) $(call LAYOUT_RUN,flow/place_timing.tcl)
	@test -s $@

place-timing: $(PLACE_TIMING)
	@sed -n '/^SUMMARY/,/^$$/p' $<

# CONGESTION
# global route on the placed design, its overflow by layer and a congestion picture
$(CONGESTION_REPORT): $(LAYOUT_STAMPS)/congestion.sha256 | $(PLACE_DB) layout-tool
	mkdir -p $(@D)
	LAYOUT_REPORT=$(abspath $@) $(call LAYOUT_RUN,flow/congestion.tcl)
	@test -s $@
	LAYOUT_DEF=$(abspath $(PLACE_DEF)) LAYOUT_IMAGE=$(abspath $(@D)/congestion.png) \
	    LAYOUT_HEATMAP=congestion LAYOUT_MARKERS=$(abspath $(@D)/overflow.drc) $(LAYOUT_DRAW)

congestion: $(CONGESTION_REPORT)
	@cat $<

# CTS
# Clock trees, then timing repair at both corners against the constraints as the trees give
# them. Insertion delay and skew are reported one corner a session.
$(CTS_DB): $(LAYOUT_STAMPS)/cts.sha256 | $(PLACE_DB) layout-tool
	mkdir -p $(@D)
	rm -f $@ $(LAYOUT_RESULTS)/4_*
	$(LAYOUT_FLOW) do-cts
	for corner in slow fast; do \
	    LAYOUT_TIMING_SDC="$(abspath $(LAYOUT_TIMING_SDC))" LAYOUT_STAGE_DB=4_cts.odb LAYOUT_CORNER=$$corner LAYOUT_REPORT=$(abspath $(@D))/clocks_$$corner.rpt \
	        $(call LAYOUT_RUN,flow/clock_report.tcl) || exit 1; \
	done
	cp $(LAYOUT_RESULTS)/4_cts.odb $@

cts: $(CTS_DB)
	@head -n 4 $(<D)/clocks_slow.rpt $(<D)/clocks_fast.rpt

# ROUTE
# Detailed routing starts only from a global route without overflow and with timing
# nearly met; route_gate.tcl stops the stage otherwise.
$(ROUTE_DB): $(LAYOUT_STAMPS)/route.sha256 | $(CTS_DB) layout-tool
	mkdir -p $(@D)
	rm -f $@ $(LAYOUT_RESULTS)/5_*
	LAYOUT_REPORT=$(abspath $(@D))/global_route.rpt $(LAYOUT_FLOW) do-5_1_grt
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	LAYOUT_REPORT=$(abspath $(@D))/route.rpt $(call LAYOUT_RUN,flow/route_check.tcl)
	for corner in slow fast; do \
	    LAYOUT_TIMING_SDC="$(abspath $(LAYOUT_TIMING_SDC))" LAYOUT_STAGE_DB=5_route.odb LAYOUT_EXTRACT=1 LAYOUT_EXTRACT_ARGS="$(PNR_EXTRACT_ARGS)" LAYOUT_CORNER=$$corner \
	        LAYOUT_REPORT=$(abspath $(@D))/timing_$$corner.rpt $(call LAYOUT_RUN,flow/clock_report.tcl) || exit 1; \
	done
	cp $(LAYOUT_RESULTS)/5_route.odb $@

route: $(ROUTE_DB)
	@cat $(<D)/route.rpt
	@head -n 4 $(<D)/timing_slow.rpt $(<D)/timing_fast.rpt

# FINAL
# Database, DEF and netlist of the routed design after the ECO stage, the merged GDS, then the seal ring and
# metal and active fill in the GDS alone.
# The metal ECO of a later release writes its own final layout with the same steps.
define layout_final
	mkdir -p $(FINAL_DIR)
	rm -f $(FINAL_DB) $(LAYOUT_RESULTS)/6_*
	LAYOUT_FINAL_IN=$(abspath $(1)) $(call LAYOUT_RUN,flow/final_write.tcl)
	$(LAYOUT_FLOW) do-gds
	FINAL_IN=$(LAYOUT_RESULTS)/6_final.gds FINAL_OUT=$(LAYOUT_RESULTS)/6_sealed.gds \
	    FINAL_DEF=$(LAYOUT_RESULTS)/6_final.def $(LAYOUT_KLAYOUT) -r flow/gds_finish.py
	$(LAYOUT_KLAYOUT) -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd no_activ \
	    -rd output_file=$(LAYOUT_RESULTS)/6_metal_fill.gds $(LAYOUT_RESULTS)/6_sealed.gds
	FILL_IN=$(LAYOUT_RESULTS)/6_metal_fill.gds FILL_OUT=$(abspath $(FINAL_DIR))/$(TOP).gds \
	    FILL_KEEPOUT=$(LAYOUT_RESULTS)/6_final_clock_wires.txt \
	    $(LAYOUT_KLAYOUT) -r flow/gds_fill.py
	cp $(LAYOUT_RESULTS)/6_final.def $(FINAL_DIR)/$(TOP).def
	cp $(LAYOUT_RESULTS)/6_final.v $(FINAL_DIR)/$(TOP).v
	cp $(LAYOUT_RESULTS)/6_final.sdc $(FINAL_DIR)/$(TOP).sdc
	LAYOUT_DEF=$(abspath $(FINAL_DIR))/$(TOP).def LAYOUT_IMAGE=$(abspath $(FINAL_DIR))/layout.png $(LAYOUT_DRAW)
	cp $(LAYOUT_RESULTS)/6_final.odb $(FINAL_DB)
endef

$(FINAL_DB): $(LAYOUT_STAMPS)/final.sha256 | $(ECO_DIR)/$(TOP).odb layout-tool
	$(call layout_final,$(ECO_DIR)/$(TOP).odb)

final: $(FINAL_DB)

# ECO
# Fixes on the routed database, routed again incrementally and filled; without fixes the
# stage writes the routed design through unchanged.
$(ECO_DIR)/$(TOP).odb: $(LAYOUT_STAMPS)/eco.sha256 | $(ROUTE_DB) layout-tool
	mkdir -p $(@D)
	rm -f $@
	LAYOUT_ECO_IN=$(abspath $(ROUTE_DB)) LAYOUT_ECO_OUT=$(abspath $@) LAYOUT_REPORT=$(abspath $(@D))/eco.rpt \
	    LAYOUT_ECO_FIXES="$(abspath $(LAYOUT_ECO_FIXES))" ECO_HOLD_PINS='$(ECO_HOLD_PINS)' ECO_LOAD_PINS='$(ECO_LOAD_PINS)' \
	    ECO_SIZE_CELLS='$(ECO_SIZE_CELLS)' ECO_CLOCK_GATES='$(ECO_CLOCK_GATES)' $(call LAYOUT_RUN,flow/eco.tcl)
	@test -f $@

eco: $(ECO_DIR)/$(TOP).odb
	@cat $(ECO_DIR)/eco.rpt

# SPARE ECO TRIAL
# A copy of a finished layout takes two spare inverters of one island into a net as an
# inverter pair in its ECO stage. The copy is then signed off against the original, whose
# logic, base layers, pins and outline it must keep. The release layout never carries it.
ECO_TRIAL_FROM ?= $(LAYOUT_BUILD)
ECO_TRIAL_BUILD ?= $(BUILD_DIR)/eco_trial/$(DESIGN)
ECO_TRIAL_ISLAND ?= south_b_3
ECO_TRIAL_CONFIG = $(ECO_TRIAL_BUILD)/$(DESIGN)_eco_trial.toml
ECO_TRIAL_CHECKS = frozen,equiv,routing,antenna,drc

eco-trial: | layout-tool
	@test -f $(ECO_TRIAL_FROM)/final/$(TOP).def || { echo "eco-trial: no finished layout in $(ECO_TRIAL_FROM)"; exit 1; }
	rm -rf $(ECO_TRIAL_BUILD)
	mkdir -p $(ECO_TRIAL_BUILD)
	cp -a $(addprefix $(ECO_TRIAL_FROM)/,stamps floorplan place cts route eco final flow) $(ECO_TRIAL_BUILD)/
	ECO_SPARE_ISLAND=$(ECO_TRIAL_ISLAND) $(MAKE) --no-print-directory final LAYOUT_BUILD=$(ECO_TRIAL_BUILD) \
	    LAYOUT_ECO_FIXES=flow/eco_spare_trial.tcl
	sed -e 's|^def = .*|def = "$(abspath $(ECO_TRIAL_BUILD))/final/$(TOP).def"|' \
	    -e 's|^gds = .*|gds = "$(abspath $(ECO_TRIAL_BUILD))/final/$(TOP).gds"|' $(SIGNOFF_CONFIG) > $(ECO_TRIAL_CONFIG)
	printf '%s\n' '' '[frozen]' 'start = "$(abspath $(ECO_TRIAL_FROM))/final/$(TOP).def"' \
	    'keep = ["logic", "base_layers", "pins", "pin_order", "outline"]' >> $(ECO_TRIAL_CONFIG)
	signoff run $(ECO_TRIAL_CONFIG) --only $(ECO_TRIAL_CHECKS) -j $(SIGNOFF_JOBS) --out $(ECO_TRIAL_BUILD)/signoff

layout-clean:
	rm -rf $(LAYOUT_WORK) $(LAYOUT_STAMPS) $(LAYOUT_BUILD)/floorplan $(LAYOUT_BUILD)/place \
	    $(LAYOUT_BUILD)/congestion $(LAYOUT_BUILD)/cts $(LAYOUT_BUILD)/route $(FINAL_DIR) $(ECO_DIR)
