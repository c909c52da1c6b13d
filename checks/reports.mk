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
REPORT_NAMES = $(foreach corner,slow fast,$(addsuffix _$(corner),$(REPORT_KINDS))) latency $(GROUP_REPORTS)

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

# CLOCK GROUPS
# Worst setup and hold of each path group at every corner, in func and in shift, one timer
# session for each corner and mode, three sessions at a time. A clock under GROUPS_MODE must
# give both figures.
GROUP_CORNERS ?= slow typical fast
GROUP_MODES ?= func shift
SPEF_typical ?= $(PARASITICS_DIR)/typ_1p20V_25C.spef
GROUPS_func = clk_core clk_rx0 clk_rx1 clk_rx2 clk_seq clk_div clk_out
GROUPS_shift = clk_core
GROUP_SDC_func = $(FUNC_SDC)
GROUP_SDC_shift = $(SHIFT_SDC)
GROUP_REPORTS = $(foreach mode,$(GROUP_MODES),$(addprefix groups_$(mode)_,$(GROUP_CORNERS)))

# $(1) mode, $(2) corner
group_session = rm -f $(REPORTS_DIR)/groups_$(1)_$(2).rpt; \
    REPORT_MODE=$(1) REPORT_CORNER=$(2) REPORT_GROUPS="$(GROUPS_$(1))" REPORT_NETLIST=$(FINAL_NETLIST) \
    CHECK_RING_LIBERTY=$(RING_LIBERTY) \
    REPORT_SPEF=$(SPEF_$(2)) REPORT_SDC="$(GROUP_SDC_$(1))" REPORT_SDF=$(REPORT_SDF) REPORT_DIR=$(REPORTS_DIR) \
    $(CHECK_STA) -threads 1 -no_init -no_splash -exit checks/report_groups.tcl > $(REPORTS_DIR)/groups_$(1)_$(2).log 2>&1; \
    status=$$?; \
    if [ $$status -ne 0 ] || ! tail -n 1 $(REPORTS_DIR)/groups_$(1)_$(2).rpt 2>/dev/null | grep -q "^groups $(1) $(2) \(PASS\|FAIL\)"; then \
        echo "groups $(1) $(2) FAIL: the timer exited with $$status before its verdict, see $(REPORTS_DIR)/groups_$(1)_$(2).log" >> $(REPORTS_DIR)/groups_$(1)_$(2).rpt; \
    fi

group_sessions = $(foreach mode,$(GROUP_MODES),$(foreach corner,$(GROUP_CORNERS),($(call group_session,$(mode),$(corner))) & ) wait;)

report-groups:
	@mkdir -p $(REPORTS_DIR)
	@$(group_sessions)
	@failed=0; \
	for report in $(GROUP_REPORTS); do \
	    line=$$(tail -n 1 $(REPORTS_DIR)/$$report.rpt 2>/dev/null); \
	    echo "$$report: $${line:-no report}"; \
	    echo "$$line" | grep -q "^groups [a-z]* [a-z]* PASS:" || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then echo "report-groups FAIL: $$failed of $(words $(GROUP_REPORTS)) reports missed or stopped early"; exit 1; fi; \
	echo "report-groups PASS: $(words $(GROUP_REPORTS)) reports in $(REPORTS_DIR)"

# The typical corner's parasitics are missing, and the lane pins of rx0 arrive 6 ns after their clock.
report-groups-fault:
	@$(call expect_miss,report-groups,GROUP_MODES=func SPEF_typical=$(CHECKS_DIR)/faults/missing.spef \
	    FUNC_SDC="$(FUNC_SDC) tests/cases/groups_late_lane.sdc" REPORTS_DIR=$(CHECKS_DIR)/faults/groups,groups func typical FAIL: the timer exited)
	@grep -h "FAIL" $(CHECKS_DIR)/faults/groups/groups_func_slow.rpt | grep -q "clk_rx0 setup slack -" \
	    || { echo "report-groups failed on its bad input, but without the negative clk_rx0 setup slack"; exit 1; }; \
	tail -n 1 $(CHECKS_DIR)/faults/groups/groups_func_slow.rpt

# LOCKUP LATCHES
# Every scan lockup latch drives only scan data pins of scan flip-flops whose SCE is 0 under
# the func constraints, which is the proof behind their exceptions in func.
check-lockups:
	@$(call check_session,lockup_fanout,lockup_fanout,CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SDC="$(FUNC_SDC)" CHECK_RING_LIBERTY=$(RING_LIBERTY) \
	    $(CHECK_STA) -threads 1 -no_init -no_splash -exit checks/lockup_fanout.tcl)
	@$(call check_verdict,lockup_fanout,lockup_fanout)

# The first flip-flop fed by a lockup latch takes the latch on its data pin and its old data net on SCD.
LOCKUP_CASE = $(CHECKS_DIR)/faults/lockup_data_pin.v

$(LOCKUP_CASE): $(FINAL_NETLIST)
	@mkdir -p $(dir $@)
	@awk '!swapped && held == "" && /\.SCD\(scan_lockup_[0-9_]*_out\)/ { held = $$0; next } \
	    held != "" { if ($$0 !~ /\.D\(/) exit 1; \
	        latch = held; sub(/.*\.SCD\(/, "", latch); sub(/\).*/, "", latch); \
	        data = $$0; sub(/.*\.D\(/, "", data); sub(/\).*/, "", data); \
	        sub(/\.SCD\([^)]*\)/, ".SCD(" data ")", held); sub(/\.D\([^)]*\)/, ".D(" latch ")"); \
	        print held; held = ""; swapped = 1 } \
	    { print } \
	    END { exit !swapped }' $< > $@ || { rm -f $@; echo "no flip-flop with a lockup latch on SCD and D next in $<"; exit 1; }

check-lockups-fault: $(LOCKUP_CASE)
	@$(call expect_miss,check-lockups,FINAL_NETLIST=$(LOCKUP_CASE),which is not the scan data pin of a scan flip-flop)

reports:
	@mkdir -p $(REPORTS_DIR)
	@$(call report_session,slow); $(call report_session,fast)
	@$(group_sessions)
	@rm -f $(REPORTS_DIR)/latency.rpt; \
	if [ ! -f $(LATENCY_LOG) ]; then \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LATENCY_SIM) > $(REPORTS_DIR)/sim_latency.log 2>&1; \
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
	    echo "$$line" | grep -q "^[a-z_]*\( func\| shift\)\{0,1\}\( slow\| typical\| fast\)\{0,1\} PASS:" || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then echo "reports FAIL: $$failed of $(words $(REPORT_NAMES)) reports missed a limit or stopped early"; exit 1; fi; \
	echo "reports PASS: $(words $(REPORT_NAMES)) reports in $(REPORTS_DIR)"

# The pad of rx1_data[5] is slowed to 1.5 ns, as in the lane spread check's case.
reports-fault:
	@$(call expect_miss,reports,REPORT_SDF=tests/cases/lane_spread_slow_bit.sdf REPORTS_DIR=$(CHECKS_DIR)/faults/reports,lane_skew slow FAIL: .*rx1: spread)

.PHONY: pad-order pad-order-fault reports reports-fault report-groups report-groups-fault check-lockups check-lockups-fault

# CELL CLASSES
# Every cell of the final layout and of the synthesized netlist in exactly one class, by its
# master and its name. A cell that no class takes, or that two take, is a miss.
CELL_CLASSES_DEF ?= $(ROUTED_DEF)
CELL_CLASSES_NETLIST ?= $(SYNTH_NETLIST)

cell-classes:
	@$(call check_session,cell_classes,cell_classes,$(CHECK_PYTHON) checks/cell_classes.py $(CELL_CLASSES_DEF))
	@$(call check_session,cell_classes_synth,cell_classes synth,$(CHECK_PYTHON) checks/cell_classes.py \
	    --name "cell_classes synth" $(CELL_CLASSES_NETLIST))
	@$(call check_verdict,cell_classes,cell_classes cell_classes_synth)

# The synthesized netlist gets a bus keeper, a cell of no known kind, and the final layout a
# buffer under a name that no step of the flow gives.
CELL_CLASSES_KIND_CASE = $(CHECKS_DIR)/faults/cell_classes_kind.v
CELL_CLASSES_NAME_CASE = $(CHECKS_DIR)/faults/cell_classes_name.def

$(CELL_CLASSES_KIND_CASE): $(CELL_CLASSES_NETLIST)
	@mkdir -p $(dir $@)
	@awk '!changed && /^ *sg13g2_nand2_1 / { sub(/sg13g2_nand2_1/, "sg13g2_sighold"); changed = 1 } { print } \
	    END { exit !changed }' $< > $@ || { rm -f $@; echo "no sg13g2_nand2_1 in $<"; exit 1; }

$(CELL_CLASSES_NAME_CASE): $(CELL_CLASSES_DEF)
	@mkdir -p $(dir $@)
	@awk '!changed && /^ *- rebuffer[0-9]+ / { sub(/- rebuffer/, "- net_buffer"); changed = 1 } { print } \
	    END { exit !changed }' $< > $@ || { rm -f $@; echo "no rebuffer cell in $<"; exit 1; }

cell-classes-fault: $(CELL_CLASSES_KIND_CASE) $(CELL_CLASSES_NAME_CASE)
	@$(call expect_miss,cell-classes,CELL_CLASSES_NETLIST=$(CELL_CLASSES_KIND_CASE),(sg13g2_sighold): a master of no known kind)
	@$(call expect_miss,cell-classes,CELL_CLASSES_DEF=$(CELL_CLASSES_NAME_CASE),MISS net_buffer[0-9]* (sg13g2_[a-z0-9_]*): 0 classes)

.PHONY: cell-classes cell-classes-fault
