# OWN CHECKS OF THE DEEP-LOG PART
# The standard part's checks, reports and hand-off views, run on the deep-log layout with its
# macro, bench and constraints. Its func constraints are the standard file followed by its own.
DEEP_FUNC_SDC = constraints/collagen_func.sdc constraints/collagen_deep_func.sdc
DEEP_PARASITICS_DIR = $(SIGNOFF_DIR)/$(DESIGN)_deep/parasitics

# The reset check's bad input runs on the copy's RTL, whose file list is relative to the copy.
deep_rtl_files = $(addprefix $(abspath $(DEEP_SOURCE_DIR))/,$(shell sed -e 's://.*$$::' -e 's:\#.*$$::' \
    $(DEEP_SOURCE_DIR)/rtl/files.f))

# The LOG_SITE_OFF registers are scan flops on the chains, so no register is excluded from
# them, and no metal ECO has moved a spare pin. The spare islands follow the outline, which the
# part's cell area at RTL freeze sets. Fill timing is measured at slow and fast.
DEEP_CHECK_ARGS = DESIGN_DIR=$(DEEP_BUILD) PARASITICS_DIR=$(DEEP_PARASITICS_DIR) LOG_SRAM=$(DEEP_SRAM) \
    FUNC_SDC="$(DEEP_FUNC_SDC)" LAYOUT_CELL_AREA=$(DEEP_CELL_AREA) SCAN_EXCLUSIONS= SPARES_CONNECTIONS= \
    LATENCY_SIM=deep-sim-latency LATENCY_LOG=$(DEEP_SIM_DIR)/latency.log FILL_CORNERS="slow fast"

.PHONY: deep-checks deep-checks-faults deep-checks-ci deep-handoff deep-check-spi-miso deep-check-spi-miso-fault

deep-checks:
	$(MAKE) --no-print-directory signoff-checks $(DEEP_CHECK_ARGS)

deep-checks-faults: $(DEEP_DESIGN)
	$(MAKE) --no-print-directory -k checks-faults $(DEEP_CHECK_ARGS) XCHECK_RTL="$(deep_rtl_files)"

# The floorplan and spare checks on the placed design, with their bad inputs, as CI runs them.
deep-checks-ci: $(DEEP_DESIGN)
	$(MAKE) --no-print-directory checks-ci $(DEEP_CHECK_ARGS)
	$(MAKE) --no-print-directory -k checks-faults-ci $(DEEP_CHECK_ARGS) XCHECK_RTL="$(deep_rtl_files)"

deep-handoff:
	$(MAKE) --no-print-directory -k views views-compare reports pad-order cell-classes $(DEEP_CHECK_ARGS)

# SPI OUTPUT TIMING ALONE
deep-check-spi-miso:
	$(MAKE) --no-print-directory check-spi-miso $(DEEP_CHECK_ARGS)

deep-check-spi-miso-fault:
	$(MAKE) --no-print-directory check-spi-miso-fault $(DEEP_CHECK_ARGS)
