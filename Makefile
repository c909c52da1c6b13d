DESIGN := collagen
TOP := collagen_chip
ALIGN_DEPTH ?= 80
THREADS ?= 4

BUILD_DIR := build
DESIGN_DIR := $(BUILD_DIR)/$(DESIGN)

# SOURCES
RTL_LIST := rtl/files.f
RTL_FILES := $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(RTL_LIST) 2>/dev/null)
SYNTH_PARAMETERS := ALIGN_DEPTH=$(ALIGN_DEPTH)

# SYNTHESIS
SYNTH_DIR := $(DESIGN_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/collagen_func.sdc

# LAYOUT
# The layout stages append their targets to LAYOUT and write the netlist after global
# placement to PLACED_NETLIST.
LAYOUT :=
FLOW_SDC := constraints/collagen_flow.sdc
PLACED_NETLIST := $(DESIGN_DIR)/place/$(TOP).v

# EQUIVALENCE
EQ_NETLIST ?= $(PLACED_NETLIST)
EQ_DIR := $(DESIGN_DIR)/eq

# SIGN-OFF
SIGNOFF_CONFIG := signoff/collagen.toml
SIGNOFF_DIR := $(BUILD_DIR)/signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

include tools/tools.mk
include tools/sim.mk
include flow/layout.mk
include checks/checks.mk
include checks/reports.mk
include flow/views.mk

.PHONY: synth eq layout formal ci ci-function ci-early signoff

synth: $(SYNTH_NETLIST)

eq: $(EQ_DIR)/passed

layout: $(LAYOUT)

# SIGN-OFF
# The whole sign-off run on the layout rebuilt to GDS, then the project's own checks, which read
# the parasitics that the run leaves, and their deliberate bad inputs. The pad order is rebuilt
# first, since the run compares the committed copy with it. The checks run even where
# the sign-off run fails. SIGNOFF_ARGS=--record renews runs/signoff.csv, which is then committed.
signoff: layout pad-order
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(DESIGN) || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	$(MAKE) --no-print-directory -k checks-faults || status=1; \
	exit $$status

# FORMAL
# bank hand-over of the log FIFO, k-induction at a reduced depth
formal:
	rm -rf $(BUILD_DIR)/formal
	mkdir -p $(BUILD_DIR)/formal
	cd formal && sby -f -d ../$(BUILD_DIR)/formal/log_fifo log_fifo.sby prove

# CONTINUOUS INTEGRATION
# The function checks, the flow through placement with its own checks, equivalence of the
# placed netlist, the early sign-off run on the placed design and the floorplan targets.
# A step of our own that fails passes CI only while signoff/pending lists it by its name.
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ci_function

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ci_early

ci-eq: place
	@$(MAKE) --no-print-directory eq || { grep -q '^eq ' signoff/pending \
	    && echo "ci-eq: failed, and listed in signoff/pending: $$(grep '^eq ' signoff/pending)"; }

ci: ci-function formal place ci-eq ci-early
	$(MAKE) --no-print-directory checks-ci
	$(MAKE) --no-print-directory checks-faults-ci
	@echo "ci: every step passed or is listed in signoff/pending"
