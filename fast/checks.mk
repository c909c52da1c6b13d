# OWN CHECKS OF THE 125 MHZ GRADE
# The deep-log part's checks on the grade's layout, with its func constraints. The placed
# design is held to the floorplan and spare targets as the deep-log part's is.
FAST_PARASITICS_DIR = $(SIGNOFF_DIR)/$(DESIGN)_fast/parasitics
FAST_PLACED_DEF = $(FAST_BUILD)/place/$(TOP).def

FAST_CHECK_ARGS = DESIGN_DIR=$(FAST_BUILD) PARASITICS_DIR=$(FAST_PARASITICS_DIR) LOG_SRAM=$(FAST_SRAM) \
    FUNC_SDC="$(FAST_FUNC_SDC)" LAYOUT_CELL_AREA=$(DEEP_CELL_AREA) SCAN_EXCLUSIONS= SPARES_CONNECTIONS=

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
