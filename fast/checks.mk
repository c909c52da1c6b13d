# OWN CHECKS OF THE 125 MHZ GRADE
# The deep-log part's checks on the grade's layout, with its func constraints. The placed
# design is held to the floorplan and spare targets as the deep-log part's is.
FAST_PARASITICS_DIR = $(SIGNOFF_DIR)/$(DESIGN)_fast/parasitics
FAST_PLACED_DEF = $(FAST_BUILD)/place/$(TOP).def

FAST_CHECK_ARGS = DESIGN_DIR=$(FAST_BUILD) PARASITICS_DIR=$(FAST_PARASITICS_DIR) LOG_SRAM=$(FAST_SRAM) \
    FUNC_SDC="$(FAST_FUNC_SDC)" LAYOUT_CELL_AREA=$(DEEP_CELL_AREA) SCAN_EXCLUSIONS= SPARES_CONNECTIONS= \
    FLOORPLAN_DOC=doc/pad_order_fast.rst LATENCY_SIM=fast-sim-115-latency-setting LATENCY_LOG=$(FAST_SIM_115_DIR)/latency-setting.log FILL_CORNERS="slow fast"

# The checks that time the layout run again in the fast mode, at 8.0 ns with the bench's latency
# at 8.0 ns, into a folder of their own.
FAST_MODE_CHECK_ARGS = $(FAST_CHECK_ARGS) FUNC_SDC="$(FAST_MODE_SDC)" CHECKS_DIR=$(FAST_BUILD)/checks_fast \
    LATENCY_SIM=fast-sim-latency-setting LATENCY_LOG=$(FAST_SIM_DIR)/latency-setting.log
FAST_MODE_CHECKS = lane-spread output-skew spi-miso clock-tree latency

# The reset check's bad input runs on the copy's RTL, whose file list is relative to the copy.
fast_rtl_files = $(addprefix $(abspath $(FAST_SOURCE_DIR))/,$(shell sed -e 's://.*$$::' -e 's:\#.*$$::' \
    $(FAST_SOURCE_DIR)/rtl/files.f 2>/dev/null))

.PHONY: fast-checks fast-checks-faults fast-handoff signoff-fast signoff-fast-run signoff-fast-checks \
    fast-check-spi-miso fast-check-spi-miso-fault

# Every own check in func, then the timing checks again in fast, and the burst IR drop on the
# routed layout at 125 MHz.
fast-checks:
	status=0; \
	$(MAKE) --no-print-directory signoff-checks $(FAST_CHECK_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k fast-sim-latency-setting || status=1; \
	mkdir -p $(FAST_BUILD)/checks_fast; \
	$(MAKE) --no-print-directory -k $(addprefix check-,$(FAST_MODE_CHECKS)) fill-timing $(FAST_MODE_CHECK_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-ir-burst $(FAST_CHECK_ARGS) IR_BURST_SDC="$(FAST_MODE_SDC)" || status=1; \
	exit $$status

fast-checks-faults: $(FAST_DESIGN)
	status=0; \
	$(MAKE) --no-print-directory -k checks-faults $(FAST_CHECK_ARGS) XCHECK_RTL="$(fast_rtl_files)" || status=1; \
	$(MAKE) --no-print-directory -k check-ir-burst-fault $(FAST_CHECK_ARGS) IR_BURST_SDC="$(FAST_MODE_SDC)" || status=1; \
	exit $$status

# Views, model comparison and reports in func, and again in fast at 8.0 ns in folders of their own.
fast-handoff:
	status=0; \
	$(MAKE) --no-print-directory -k views views-compare reports pad-order cell-classes $(FAST_CHECK_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k views views-compare reports $(FAST_MODE_CHECK_ARGS) VIEWS_DIR=$(FAST_BUILD)/views_fast \
	    VIEWS_WORK=$(FAST_BUILD)/views_fast_work REPORTS_DIR=$(FAST_BUILD)/reports_fast || status=1; \
	exit $$status

# SPI OUTPUT TIMING ALONE
# In func at 8.696 ns and in fast at 8.0 ns, with the bad inputs in both modes.
fast-check-spi-miso:
	status=0; \
	$(MAKE) --no-print-directory check-spi-miso $(FAST_CHECK_ARGS) || status=1; \
	mkdir -p $(FAST_BUILD)/checks_fast; \
	$(MAKE) --no-print-directory check-spi-miso $(FAST_MODE_CHECK_ARGS) || status=1; \
	exit $$status

fast-check-spi-miso-fault:
	status=0; \
	$(MAKE) --no-print-directory check-spi-miso-fault $(FAST_CHECK_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-spi-miso-fault $(FAST_MODE_CHECK_ARGS) || status=1; \
	exit $$status

# SIGN-OFF
signoff-fast:
	status=0; \
	$(MAKE) --no-print-directory signoff-fast-run || status=1; \
	$(MAKE) --no-print-directory signoff-fast-checks || status=1; \
	exit $$status

signoff-fast-run: fast-layout
	status=0; \
	$(MAKE) --no-print-directory pad-order $(FAST_CHECK_ARGS) || status=1; \
	signoff run $(FAST_SIGNOFF_CONFIG) $(FAST_SIGNOFF_VARS) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(DESIGN)_fast || status=1; \
	exit $$status

signoff-fast-checks:
	status=0; \
	$(MAKE) --no-print-directory -k fast-sim fast-sim-115 fast-bench-faults || status=1; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	$(MAKE) --no-print-directory -k fast-checks-faults || status=1; \
	$(MAKE) --no-print-directory -k fast-formal fast-formal-faults || status=1; \
	exit $$status

.PHONY: fast-checks-ci fast-ir-burst-place fast-ir-burst-place-fault

fast-checks-ci: fast-place
	$(MAKE) --no-print-directory checks-ci $(FAST_CHECK_ARGS)
	$(MAKE) --no-print-directory -k check-floorplan-fault $(FAST_CHECK_ARGS)
	$(MAKE) --no-print-directory -k check-spares-fault $(FAST_CHECK_ARGS) SPARES_DEF=$(FAST_PLACED_DEF) \
	    CHECKS_DIR=$(FAST_BUILD)/checks/placed

# BURST IR DROP AT 125 MHZ
# The all-fail burst on the placed design, before routing, with the fast mode's clocks: each
# macro is written in one core cycle of four at 8.0 ns. Wires are estimated from the pins, since
# the placed design has no parasitics yet. The routed layout is checked again at sign-off.
FAST_IR_PLACE_ARGS = $(FAST_CHECK_ARGS) CHECKS_DIR=$(FAST_BUILD)/checks/place IR_BURST_DEF=$(FAST_PLACED_DEF) \
    IR_BURST_SDC="$(FAST_MODE_SDC)" IR_BURST_SPEF=

fast-ir-burst-place: fast-place
	$(MAKE) --no-print-directory check-ir-burst $(FAST_IR_PLACE_ARGS)

fast-ir-burst-place-fault: fast-place
	$(MAKE) --no-print-directory -k check-ir-burst-fault $(FAST_IR_PLACE_ARGS)
