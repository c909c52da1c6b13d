# SCAN REACH
# Stuck-at faults of the log writer's fan-in and of the ECO's spares, counted for one capture
# with the LOG_SITE_OFF registers held in reset by test_mode and again with them free. The
# solver (z3) decides every fault that the random patterns leave.
SCAN_REACH_NETLIST ?= $(ECO_BUILD)/final/$(TOP).v
SCAN_REACH_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_REACH_CONNECTIONS ?= eco/site_off.csv
SCAN_REACH_EXCLUSIONS ?= eco/scan_exclusions.csv
SCAN_REACH_SEED ?= 12

scan-reach:
	@$(call check_session,scan_reach,scan_reach,PYTHONDONTWRITEBYTECODE=1 $(CHECK_PYTHON) checks/scan_reach.py $(SCAN_REACH_NETLIST) \
	    --liberty $(SCAN_REACH_LIBERTY) --connections $(SCAN_REACH_CONNECTIONS) --exclusions $(SCAN_REACH_EXCLUSIONS) \
	    --faults $(CHECKS_DIR)/scan_reach_faults.csv --seed $(SCAN_REACH_SEED) --threads $(THREADS))
	@$(call check_verdict,scan_reach,scan_reach)

# The same netlist with the LOG_SITE_OFF registers moved back onto the core reset, which
# test_mode does not hold, must fail on every one of them.
SCAN_REACH_HELD_RESET = site_off_reset_n
SCAN_REACH_CORE_RESET = net14439
SCAN_REACH_CASE = $(CHECKS_DIR)/faults/scan_reach_no_hold.v

$(SCAN_REACH_CASE): $(SCAN_REACH_NETLIST)
	@mkdir -p $(@D)
	@sed 's/\.RESET_B($(SCAN_REACH_HELD_RESET))/.RESET_B($(SCAN_REACH_CORE_RESET))/' $< > $@
	@test $$(grep -c '\.RESET_B($(SCAN_REACH_CORE_RESET))' $@) -eq \
	    $$(($$(grep -c '\.RESET_B($(SCAN_REACH_CORE_RESET))' $<) + 4)) || \
	    { rm -f $@; echo "$< holds no four registers on $(SCAN_REACH_HELD_RESET)"; exit 1; }

scan-reach-fault: $(SCAN_REACH_CASE)
	@$(call expect_miss,scan-reach,SCAN_REACH_NETLIST=$(SCAN_REACH_CASE),MISS spare_csr_spi_flop_0 is not held in reset while test_mode is 1)

.PHONY: scan-reach scan-reach-fault

# DEEP-LOG PART
# The LOG_SITE_OFF registers are scan flops on the chains, and test_mode masks them at the log
# decision, so the netlist has no connection or exclusion table. Each register must reach no
# counted register in capture.
SCAN_REACH_DEEP_NETLIST ?= $(FINAL_NETLIST)
SCAN_REACH_MASKED = u_core.u_csr.log_site_off

deep-scan-reach:
	@$(call check_session,scan_reach,scan_reach,PYTHONDONTWRITEBYTECODE=1 $(CHECK_PYTHON) checks/scan_reach.py \
	    $(SCAN_REACH_DEEP_NETLIST) --liberty $(SCAN_REACH_LIBERTY) --masked $(SCAN_REACH_MASKED) \
	    --faults $(CHECKS_DIR)/scan_reach_faults.csv --seed $(SCAN_REACH_SEED) --threads $(THREADS))
	@$(call check_verdict,scan_reach,scan_reach)

# The same netlist with the mask cut: the gates where test_mode meets the registers' fan-out
# get its functional value, so capture sees the scanned LOG_SITE_OFF in the log decision.
SCAN_REACH_UNMASKED = $(CHECKS_DIR)/faults/scan_reach_unmasked.v

$(SCAN_REACH_UNMASKED): $(SCAN_REACH_DEEP_NETLIST)
	@mkdir -p $(@D)
	@PYTHONDONTWRITEBYTECODE=1 $(CHECK_PYTHON) checks/scan_reach.py $< --liberty $(SCAN_REACH_LIBERTY) \
	    --masked $(SCAN_REACH_MASKED) --write-unmasked $@ || { rm -f $@; exit 1; }

deep-scan-reach-fault: $(SCAN_REACH_UNMASKED)
	@$(call expect_miss,deep-scan-reach,SCAN_REACH_DEEP_NETLIST=$(SCAN_REACH_UNMASKED),MISS $(SCAN_REACH_MASKED).0.[^ ]* reaches the log decision in capture while test_mode is 1)

.PHONY: deep-scan-reach deep-scan-reach-fault
