# PAD ORDER
# The pad order is read from the final layout and judged against the pin list before it is
# written. doc/pad_order.csv is a copy of it, which sign-off compares byte for byte.
PAD_ORDER_DEF ?= $(FINAL_DIR)/$(TOP).def
PAD_ORDER ?= $(DESIGN_DIR)/views/pad_order.csv
PAD_ORDER_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

pad-order:
	@mkdir -p $(dir $(PAD_ORDER))
	@$(call check_session,pad_order,pad_order,$(CHECK_PYTHON) checks/pad_order.py $(PAD_ORDER_DEF) $(PAD_ORDER_LEFS) --out $(PAD_ORDER))
	@$(call check_verdict,pad_order,pad_order)

# The last data pad of rx1 and the first of rx2 trade places, each with its bond pad.
PAD_ORDER_SWAP = u_pad_rx1_data_7 u_pad_rx2_data_0
PAD_ORDER_CASE = $(CHECKS_DIR)/faults/pad_order_swap.def

$(PAD_ORDER_CASE): $(PAD_ORDER_DEF)
	@mkdir -p $(dir $@)
	@awk -v first=$(word 1,$(PAD_ORDER_SWAP)) -v second=$(word 2,$(PAD_ORDER_SWAP)) ' \
	    BEGIN { partner[first] = second; partner[second] = first; \
	        partner["IO_BOND_" first] = "IO_BOND_" second; partner["IO_BOND_" second] = "IO_BOND_" first } \
	    /^COMPONENTS / { inside = 1 } \
	    /^END COMPONENTS/ { inside = 0 } \
	    NR == FNR { if (inside && $$1 == "-" && ($$2 in partner)) place[$$2] = substr($$0, index($$0, "+ ")); next } \
	    inside && $$1 == "-" && ($$2 in partner) { sub(/\+ .*/, place[partner[$$2]]); swapped++ } \
	    { print } \
	    END { exit swapped != 4 }' $< $< > $@ || { rm -f $@; echo "$(PAD_ORDER_SWAP) and their bond pads are not all in $<"; exit 1; }

pad-order-fault: $(PAD_ORDER_CASE)
	@$(call expect_miss,pad-order,PAD_ORDER_DEF=$(PAD_ORDER_CASE) PAD_ORDER=$(CHECKS_DIR)/faults/pad_order.csv,lane rx1: south slots)

# REPORTS
# Lane capture, output skew and clock trees at slow and fast, one timer session for each corner,
# and the latency check's lines, after the bench's latency run where its log is missing. Every
# report ends in its verdict line. A session that stops early gets a FAIL line in each of its
# reports.
REPORTS_DIR ?= $(DESIGN_DIR)/reports
REPORT_SDF ?=
LATENCY_REPORT ?= $(CHECKS_DIR)/latency.rpt
LATENCY_DETAIL ?= $(CHECKS_DIR)/latency_pins_slow.rpt $(CHECKS_DIR)/latency_pins_fast.rpt
REPORT_KINDS = lane_skew output_skew clock_tree
REPORT_NAMES = $(foreach corner,slow fast,$(addsuffix _$(corner),$(REPORT_KINDS))) latency

# $(1) corner
report_session = rm -f $(foreach kind,$(REPORT_KINDS),$(REPORTS_DIR)/$(kind)_$(1).rpt); \
    REPORT_CORNER=$(1) REPORT_NETLIST=$(FINAL_NETLIST) REPORT_SPEF=$(SPEF_$(1)) REPORT_SDC="$(FUNC_SDC)" \
    REPORT_SDF=$(REPORT_SDF) REPORT_DIR=$(REPORTS_DIR) \
    $(CHECK_STA) -threads $(THREADS) -no_init -no_splash -exit checks/report_timing.tcl > $(REPORTS_DIR)/timing_$(1).log 2>&1; \
    status=$$?; \
    if [ $$status -ne 0 ]; then \
        tail -n 5 $(REPORTS_DIR)/timing_$(1).log; \
        for kind in $(REPORT_KINDS); do \
            echo "$$kind $(1) FAIL: the timer exited with $$status, see $(REPORTS_DIR)/timing_$(1).log" >> $(REPORTS_DIR)/$${kind}_$(1).rpt; \
        done; \
    fi

reports:
	@mkdir -p $(REPORTS_DIR)
	@$(call report_session,slow); $(call report_session,fast)
	@rm -f $(REPORTS_DIR)/latency.rpt; \
	if [ ! -f $(LATENCY_LOG) ]; then \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-latency > $(REPORTS_DIR)/sim_latency.log 2>&1; \
	fi; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-latency > $(REPORTS_DIR)/latency.log 2>&1; \
	{ echo "Lane capture to site flag at the north pins, from the latency check"; \
	    for detail in $(LATENCY_DETAIL); do echo; cat $$detail 2>/dev/null || echo "no report in $$detail"; done; \
	    echo; echo "SUMMARY"; \
	    cat $(LATENCY_REPORT) 2>/dev/null || echo "latency FAIL: no report in $(LATENCY_REPORT)"; } > $(REPORTS_DIR)/latency.rpt
	@failed=0; \
	for report in $(REPORT_NAMES); do \
	    line=$$(tail -n 1 $(REPORTS_DIR)/$$report.rpt 2>/dev/null); \
	    echo "$$report: $${line:-no report}"; \
	    echo "$$line" | grep -q "^[a-z_]*\( slow\| fast\)\{0,1\} PASS:" || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then echo "reports FAIL: $$failed of $(words $(REPORT_NAMES)) reports missed a limit or stopped early"; exit 1; fi; \
	echo "reports PASS: $(words $(REPORT_NAMES)) reports in $(REPORTS_DIR)"

# The pad of rx1_data[5] is slowed to 1.5 ns, as in the lane spread check's case.
reports-fault:
	@$(call expect_miss,reports,REPORT_SDF=tests/cases/lane_spread_slow_bit.sdf REPORTS_DIR=$(CHECKS_DIR)/faults/reports,lane_skew slow FAIL: .*rx1: spread)

.PHONY: pad-order pad-order-fault reports reports-fault
