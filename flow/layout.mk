LAYOUT_BUILD ?= $(DESIGN_DIR)
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(FLOW_SDC)
LAYOUT_CONFIG := flow/config.mk
LAYOUT_VIEWER ?= openroad
LAYOUT += place congestion

LAYOUT_STAMPS = $(LAYOUT_BUILD)/stamps
LAYOUT_WORK = $(abspath $(LAYOUT_BUILD)/flow)
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/ihp-sg13g2/collagen/base

FLOORPLAN_DB = $(LAYOUT_BUILD)/floorplan/$(TOP).odb
PLACE_DB = $(LAYOUT_BUILD)/place/$(TOP).odb
PLACE_DEF = $(LAYOUT_BUILD)/place/$(TOP).def
PLACE_NETLIST = $(LAYOUT_BUILD)/place/$(TOP).v
PLACE_TIMING = $(LAYOUT_BUILD)/place/timing_slow.rpt
CONGESTION_REPORT = $(LAYOUT_BUILD)/congestion/overflow.rpt

FLOORPLAN_SCRIPTS = flow/outline.tcl flow/dont_touch.tcl flow/pad_ring.tcl flow/tracks.tcl \
    flow/fastroute.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/outline.tcl flow/place_setup.tcl flow/channel_release.tcl \
    flow/place_check.tcl $(wildcard flow/scan_stitch.tcl)

# The flow runs in a make of its own, with the place-and-route tool that tools/tools.mk
# exports as OPENROAD_EXE. Pictures come from the open viewer, which reads the DEF.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) WORK_HOME=$(LAYOUT_WORK) \
    SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC))
LAYOUT_RUN = $(LAYOUT_FLOW) run RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) RUN_SCRIPT=$(abspath $(1))
LAYOUT_DRAW = QT_QPA_PLATFORM=offscreen $(LAYOUT_FLOW) run OPENROAD_EXE=$(shell command -v $(LAYOUT_VIEWER)) \
    RUN_LOG_NAME_STEM=picture RUN_SCRIPT=$(abspath flow/picture.tcl)

.PHONY: layout-tool floorplan place place-timing congestion layout-clean

layout-tool:
	@test -x "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE names no program: include tools/tools.mk"; exit 1; }

# STAMPS
# A stage is redone when the content of its inputs changes: its netlist and constraints,
# its scripts, the settings under its heading in config.mk, and the stamp of the stage
# before it.
layout_settings = awk '/^\# $(1)$$/ { keep = 1; next } /^\# [A-Z][A-Z ]*$$/ { keep = 0 } keep' $(LAYOUT_CONFIG)

$(LAYOUT_STAMPS)/floorplan.sha256: $(LAYOUT_NETLIST) FORCE
	$(call content_stamp,sha256sum $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(FLOORPLAN_SCRIPTS) && \
	    $(call layout_settings,DESIGN) | sha256sum && $(call layout_settings,FLOORPLAN) | sha256sum)

$(LAYOUT_STAMPS)/place.sha256: $(LAYOUT_STAMPS)/floorplan.sha256 FORCE
	$(call content_stamp,cat $< && sha256sum $(PLACE_SCRIPTS) && $(call layout_settings,PLACE) | sha256sum)

$(LAYOUT_STAMPS)/place_timing.sha256: $(LAYOUT_STAMPS)/place.sha256 FORCE
	$(call content_stamp,cat $< && sha256sum flow/place_timing.tcl)

$(LAYOUT_STAMPS)/congestion.sha256: $(LAYOUT_STAMPS)/place.sha256 FORCE
	$(call content_stamp,cat $< && sha256sum flow/congestion.tcl flow/route_layers.tcl flow/picture.tcl)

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
	LAYOUT_REPORT=$(abspath $@) $(call LAYOUT_RUN,flow/place_timing.tcl)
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

layout-clean:
	rm -rf $(LAYOUT_WORK) $(LAYOUT_STAMPS) $(LAYOUT_BUILD)/floorplan $(LAYOUT_BUILD)/place \
	    $(LAYOUT_BUILD)/congestion
