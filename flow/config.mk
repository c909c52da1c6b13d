# DESIGN
export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = collagen_chip
export DESIGN_NICKNAME = collagen

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/collagen/synth/collagen_chip.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/collagen_flow.sdc

export NUM_CORES = 4
export OR_SEED = 7

# Signals stay on Metal2 to Metal5 (Metal1 inside the cells), supplies on TopMetal1 and 2.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# The log's SRAM is the one macro that the netlist instantiates, else the one that the part's
# make names.
SRAM := $(or $(shell sed -n 's/^ *\(RM_IHPSG13_[A-Za-z0-9_]*\) .*/\1/p' $(SYNTH_NETLIST_FILES) 2>/dev/null | sort -u),$(LOG_SRAM))
ifneq ($(words $(SRAM)),1)
  $(error the netlist holds no single SRAM macro but "$(SRAM)")
endif
IO_LIB = $(PLATFORM_DIR)/lib/sg13g2_io
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(IO_LIB)_slow_1p08V_3p0V_125C.lib \
    $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(IO_LIB)_fast_1p32V_3p6V_m40C.lib \
    $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Repair must not take pads for buffers.
export DONT_USE_CELLS += sg13g2_IOPad*

# Decap cells go into the rows before detailed routing (route_decap.tcl), so that the router
# sees them. The fill step after routing fills the gaps left with fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

export SKIP_REPORT_METRICS = 1

# FLOORPLAN
# Die and core follow from the pad row, the macro's size and the utilization in outline.tcl.
# The placed cell area at RTL freeze is set for each part; this is the standard part's.
export LAYOUT_CELL_AREA ?= 615357.0
export LAYOUT_SRAM_LEF := $(FLOW_HOME)/platforms/$(PLATFORM)/lef/$(SRAM).lef
export DIE_AREA := $(shell LAYOUT_SRAM_LEF=$(LAYOUT_SRAM_LEF) LAYOUT_CELL_AREA=$(LAYOUT_CELL_AREA) tclsh $(FLOW_DIR)/outline.tcl die)
export CORE_AREA := $(shell LAYOUT_SRAM_LEF=$(LAYOUT_SRAM_LEF) LAYOUT_CELL_AREA=$(LAYOUT_CELL_AREA) tclsh $(FLOW_DIR)/outline.tcl core)

export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_touch.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl

# The 125 MHz grade adds one VDD and VSS pair at the north end of the east and of the west row
# for the all-fail burst. The other parts keep their pad rings.
export PAD_RING_SUPPLY_PAIRS ?= 0
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# The standard part's LOG_SITE_OFF registers are held in reset while test_mode is 1, so they
# cannot shift and stay off the chains. The deep-log part's are ordinary scan registers.
export SCAN_EXCLUDED ?= ^u_core[.]u_csr[.]log_site_off[^a-zA-Z0-9_]
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# The ports sit on the pads' bond pins, where a buffer cannot go.
export DONT_BUFFER_PORTS = 1

# PLACE
# About three quarters of the cell area belongs in the south band, where it fills about a
# third of the rows. A target density of 0.40 lets each lane spread over the band above its
# own pads instead of packing at the die centre, where the record and the drain meet.
export PLACE_DENSITY = 0.40
export GPL_ROUTABILITY_DRIVEN = 1

# Placement follows the wires alone. The setup misses at this stage are logic depth, and
# timing is repaired once the clock tree exists.
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_setup.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/channel_release.tcl

# Scan chains are stitched by location once the cells have been placed; the script, when
# present, runs right after global placement.
export POST_GLOBAL_PLACE_TCL = $(wildcard $(FLOW_DIR)/scan_stitch.tcl)

# CTS
# The kit's fanout limit of 8 holds on clock nets too, so no cluster may be larger. CTS_ARGS
# replaces the two settings above it, so it repeats them. The builder spends skew on data
# paths unless -max_skew bounds it. clk_core runs as a trunk from the west pad to the die
# centre and branches out from there. Where cells stand further apart than the buffer distance,
# the builder spaces its buffers at the widest gap instead, so the trunk followed one far cell:
# 321 um gave 2.4 to 3.2 ns of insertion, and 233 um, once that cell had moved, 3.1 to 3.5 ns.
# A distance of 320 um keeps the trunk short whatever the placement.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 320
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 320 -max_skew 0.3 \
    -repair_clock_nets -apply_ndr none
export PRE_CTS_TCL = $(FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl

# Port budgets are measured from the built tree, so timing is repaired in the hook above,
# after the constraints have been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC := $(SDC_FILE)

# With CLOCK_DIV_MATCHED = 1, every clk_div register hangs on the matched log port leaves, and
# the tree cell above their common driver stands beside it (clock_leaves.tcl). The standard
# part keeps the builder's leaf for the clk_div reset synchronizer, so its layout is unchanged.
export CLOCK_DIV_MATCHED ?= 0

# Hold into the SRAM inputs needs a margin, because their hold time is about 1 ns at slow.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.1

# ROUTE
# Metal2 next to the pins is given the most room in global routing (route_layers.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_gate.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_decap.tcl

# Detailed routing starts only within this much of setup and hold at global route.
export ROUTE_GATE_SLACK = -0.10
