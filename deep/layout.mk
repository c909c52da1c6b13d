# DEEP-LOG LAYOUT
# The derivative runs the layout rules of flow/layout.mk in a make of its own, with its
# netlist, constraints, SRAM and cell area at RTL freeze, and every stage under DEEP_BUILD.
# The inner make also gets the derivative's synthesis inputs, so that its synthesis rule,
# which the netlist's name selects, is the derivative's and never the standard RTL's.
DEEP_BUILD ?= $(BUILD_DIR)/$(DESIGN)_deep
DEEP_LAYOUT_SOURCE = $(DEEP_BUILD)/src
DEEP_LAYOUT_NETLIST ?= $(DEEP_BUILD)/synth/$(TOP).v
DEEP_LAYOUT_SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
DEEP_LAYOUT_NEEDS ?= deep-synth

# Placed standard-cell area at the derivative's RTL freeze, um2, as the place stage's checks
# report it. The core height follows from it and the macros in flow/outline.tcl.
DEEP_CELL_AREA ?= 664718.0

# Settings of the part's own: matched clk_div leaves (runs/deep_layout.rst), and LOG_SITE_OFF on
# the scan chains.
DEEP_PART_SETTINGS = CLOCK_DIV_MATCHED=1 SCAN_EXCLUDED=

# Sign-off's extraction of run 74's layout: site_fail[3] 0.015 ns short of hold at fast behind a
# delay cell 1.7 mm away, and bank 3's A_DOUT[26] at 65.2 fF over its 64 fF limit, on a wire
# routed round the macro to one buffer. Each $$ is read twice on its way to the ECO stage.
DEEP_ECO_HOLD_PINS = u_core.u_out_stage.site_fail[3]$$$$_DFF_PN0_/D
DEEP_ECO_LOAD_PINS = rebuffer2285/A

DEEP_LAYOUT_ARGS = LAYOUT_BUILD=$(DEEP_BUILD) DESIGN_DIR=$(DEEP_BUILD) LAYOUT_NETLIST=$(DEEP_LAYOUT_NETLIST) \
    LAYOUT_SDC=constraints/collagen_deep_flow.sdc \
    LAYOUT_SDC_INPUTS="constraints/collagen_deep_flow.sdc constraints/collagen_flow.sdc constraints/collagen_deep_func.sdc" \
    LAYOUT_TIMING_SDC="constraints/collagen_func.sdc constraints/collagen_deep_func.sdc" \
    LOG_SRAM=$(DEEP_LAYOUT_SRAM) LAYOUT_CELL_AREA=$(DEEP_CELL_AREA) \
    $(DEEP_PART_SETTINGS) LAYOUT_PART_SETTINGS="$(DEEP_PART_SETTINGS)" \
    ECO_HOLD_PINS='$(DEEP_ECO_HOLD_PINS)' ECO_LOAD_PINS='$(DEEP_ECO_LOAD_PINS)' ECO_CLOCK_GATES= \
    SYNTH_DIR=$(DEEP_BUILD)/synth RING_LIBERTY=$(DEEP_BUILD)/lib/sg13g2_io_ring.lib \
    RTL_LIST=$(DEEP_LAYOUT_SOURCE)/rtl/files.f \
    RTL_FILES="$$(sed -e 's://.*$$::' -e 's:\#.*$$::' $(DEEP_LAYOUT_SOURCE)/rtl/files.f 2>/dev/null | \
        awk -v ORS=' ' 'NF { print "$(DEEP_LAYOUT_SOURCE)/" $$1 }')"

DEEP_LAYOUT_STAGES = floorplan place place-timing congestion cts route eco final layout layout-clean

.PHONY: $(addprefix deep-,$(DEEP_LAYOUT_STAGES)) deep-outline

$(addprefix deep-,$(DEEP_LAYOUT_STAGES)): deep-%: $(DEEP_LAYOUT_NEEDS)
	$(MAKE) --no-print-directory $* $(DEEP_LAYOUT_ARGS)

# die and core of the derivative as outline.tcl derives them
deep-outline:
	@LAYOUT_SRAM_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(DEEP_LAYOUT_SRAM).lef LAYOUT_CELL_AREA=$(DEEP_CELL_AREA) \
	    tclsh flow/outline.tcl
