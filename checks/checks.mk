# OWN CHECKS
# Each session of a check writes a report that ends in its verdict line, "NAME PASS: ..." or
# "NAME FAIL: ...". A session that stops before its verdict, or whose tool fails after it, is
# given a FAIL line, so a check that cannot run never passes.
include tools/checks.mk

CHECKS_DIR ?= $(DESIGN_DIR)/checks
CHECK_OPENROAD ?= openroad
CHECK_STA ?= sta
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)

# placed design and flow settings
FLOORPLAN_DEF ?= $(DESIGN_DIR)/place/$(TOP).def
FLOORPLAN_CONFIG ?= flow/config.mk
FLOORPLAN_DOC ?= doc/integration.rst
SCAN_STITCHED ?= 1

# routed design, with the parasitics that sign-off extracts
FINAL_DIR ?= $(DESIGN_DIR)/final
FINAL_NETLIST ?= $(FINAL_DIR)/$(TOP).v
FINAL_GDS ?= $(FINAL_DIR)/$(TOP).gds
ROUTED_DEF ?= $(FINAL_DIR)/$(TOP).def
PARASITICS_DIR ?= $(SIGNOFF_DIR)/$(DESIGN)/parasitics
SPEF_slow ?= $(PARASITICS_DIR)/slow_1p08V_125C.spef
SPEF_fast ?= $(PARASITICS_DIR)/fast_1p32V_m40C.spef
FUNC_SDC ?= constraints/collagen_func.sdc
SHIFT_SDC ?= constraints/collagen_shift.sdc
CHECK_SDF ?=
TM2_LAYOUT ?= $(FINAL_GDS)

# simulations and the bench
LATENCY_LOG ?= $(BUILD_DIR)/$(DESIGN)_eco/sim/latency.log
LATENCY_SIM ?= eco-sim-latency
LATENCY_CORNERS ?= slow fast
XCHECK_SOURCES ?= $(FINAL_NETLIST)
XCHECK_RESET_NS ?= 200
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_FLUSH_ARGS ?=

# SESSIONS
# $(1) report name, $(2) verdict name, $(3) command, which finds its report in CHECK_REPORT
check_session = mkdir -p $(CHECKS_DIR); rm -f $(CHECKS_DIR)/$(1).rpt; \
    CHECK_REPORT=$(CHECKS_DIR)/$(1).rpt $(3) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
    if ! tail -n 1 $(CHECKS_DIR)/$(1).rpt 2>/dev/null | grep -q "^$(2) \(PASS\|FAIL\)"; then \
        tail -n 5 $(CHECKS_DIR)/$(1).log; \
        echo "$(2) FAIL: stopped before its verdict (exit $$status), see $(CHECKS_DIR)/$(1).log" >> $(CHECKS_DIR)/$(1).rpt; \
    elif [ $$status -ne 0 ] && tail -n 1 $(CHECKS_DIR)/$(1).rpt | grep -q "^$(2) PASS"; then \
        echo "$(2) FAIL: the tool exited with $$status, see $(CHECKS_DIR)/$(1).log" >> $(CHECKS_DIR)/$(1).rpt; \
    fi; \
    cat $(CHECKS_DIR)/$(1).rpt

# $(1) check name, $(2) its session reports; a check of several sessions prints a verdict of its own
check_verdict = failed=""; \
    for report in $(2); do \
        tail -n 1 $(CHECKS_DIR)/$$report.rpt 2>/dev/null | grep -q "^$(1)[ a-z]* PASS" || failed="$$failed $$report"; \
    done; \
    if [ -n "$$failed" ]; then $(if $(word 2,$(2)),echo "$(1) FAIL: a miss in$$failed";) exit 1; fi; \
    $(if $(word 2,$(2)),echo "$(1) PASS: $(2)",true)

# $(1) check, $(2) corner, $(3) SDC files, $(4) mode
timing_session = CHECK_CORNER=$(2) CHECK_MODE=$(4) CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(SPEF_$(2)) \
    CHECK_SDC="$(3)" CHECK_SDF=$(CHECK_SDF) $(CHECK_STA) -no_init -no_splash -exit checks/$(1).tcl

# FLOORPLAN
# SCAN_STITCHED=0 accepts a placement whose chains are not stitched yet.
check-floorplan:
	@$(call check_session,floorplan,floorplan,FLOORPLAN_DEF=$(FLOORPLAN_DEF) FLOORPLAN_CONFIG=$(FLOORPLAN_CONFIG) \
	    FLOORPLAN_DOC=$(FLOORPLAN_DOC) SCAN_STITCHED=$(SCAN_STITCHED) SCAN_EXCLUSIONS=$(SCAN_EXCLUSIONS) \
	    $(CHECK_OPENROAD) -no_init -no_splash -threads $(THREADS) -exit checks/floorplan.tcl)
	@$(call check_verdict,floorplan,floorplan)

# TIMING OF THE ROUTED DESIGN
check-lane-spread:
	@$(foreach corner,slow fast,$(call check_session,lane_spread_$(corner),lane_spread $(corner),\
	    $(call timing_session,lane_spread,$(corner),$(FUNC_SDC),func));)
	@$(call check_verdict,lane_spread,lane_spread_slow lane_spread_fast)

check-output-skew:
	@$(foreach corner,slow fast,$(call check_session,output_skew_$(corner),output_skew $(corner),\
	    $(call timing_session,output_skew,$(corner),$(FUNC_SDC),func));)
	@$(call check_verdict,output_skew,output_skew_slow output_skew_fast)

# The RTL takes three clk_core edges from a spi_sclk fall to spi_miso: the two synchronizer
# stages and the spi_miso register. The check counts them again in the netlist.
SPI_MISO_EDGES ?= 3

check-spi-miso:
	@$(foreach corner,slow fast,$(call check_session,spi_miso_$(corner),spi_miso $(corner),\
	    SPI_MISO_EDGES=$(SPI_MISO_EDGES) $(call timing_session,spi_miso,$(corner),$(FUNC_SDC),func));)
	@$(call check_verdict,spi_miso,spi_miso_slow spi_miso_fast)

# Shift mode is timed only for clock-pin slew, and only where its SDC sets a clock-path limit.
CLOCK_TREE_SHIFT = $(if $(shell grep -s -e '-clock_path' $(SHIFT_SDC)),slow fast)

check-clock-tree:
	@$(foreach corner,slow fast,$(call check_session,clock_tree_func_$(corner),clock_tree $(corner),\
	    $(call timing_session,clock_tree,$(corner),$(FUNC_SDC),func));)
	@$(foreach corner,$(CLOCK_TREE_SHIFT),$(call check_session,clock_tree_shift_$(corner),clock_tree $(corner),\
	    $(call timing_session,clock_tree,$(corner),$(SHIFT_SDC),shift));)
	@$(call check_verdict,clock_tree,clock_tree_func_slow clock_tree_func_fast \
	    $(addprefix clock_tree_shift_,$(CLOCK_TREE_SHIFT)))

# LAYOUT
check-signal-layers:
	@$(call check_session,signal_layers,signal_layers,ROUTED_DEF=$(ROUTED_DEF) \
	    $(CHECK_OPENROAD) -no_init -no_splash -threads $(THREADS) -exit checks/signal_layers.tcl)
	@$(call check_verdict,signal_layers,signal_layers)

# Spare islands against the table that the flow placed them from. A layout with a metal ECO
# is judged with its connection table in SPARES_CONNECTIONS, which is empty for a layout
# without one.
SPARES_DEF ?= $(ROUTED_DEF)
SPARES_CONNECTIONS ?=

# The island grid follows the outline, which the part's macro and cell area set.
check-spares:
	@$(call check_session,spares,spares,ROUTED_DEF=$(SPARES_DEF) ECO_CONNECTIONS=$(SPARES_CONNECTIONS) \
	    LAYOUT_SRAM_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(LOG_SRAM).lef \
	    $(CHECK_OPENROAD) -no_init -no_splash -threads $(THREADS) -exit checks/spares.tcl)
	@$(call check_verdict,spares,spares)

check-tm2-spacing:
	@$(call check_session,tm2_spacing,tm2_spacing,$(CHECK_PYTHON) checks/tm2_spacing.py $(TM2_LAYOUT))
	@$(call check_verdict,tm2_spacing,tm2_spacing)

# The kit's main and maximal rule decks on the pad ring, cut out of the final layout, against
# the same decks on each pad-ring cell alone with its bond pad (checks/pad_ring_drc.py). The
# runner starts PAD_DRC_JOBS deck processes at a time.
PAD_DRC_LAYOUT ?= $(FINAL_GDS)
PAD_DRC_DIR ?= $(CHECKS_DIR)/pad_ring_drc
PAD_DRC_JOBS ?= 4

check-pad-ring-drc:
	@$(call check_session,pad_ring_drc,pad_ring_drc,PAD_DRC_JOBS=$(PAD_DRC_JOBS) PAD_DRC_PYTHON=$(CHECK_PYTHON) \
	    $(CHECK_PYTHON) checks/pad_ring_drc.py $(PAD_DRC_LAYOUT) $(PAD_DRC_DIR))
	@$(call check_verdict,pad_ring_drc,pad_ring_drc)

# Every ordered pair of the pad cells that the chip uses, abutting in the cells' own frame, and
# the rules that the decks find at each joint: the table behind the pad ring's fillers.
PAD_PAIRS_DIR ?= $(CHECKS_DIR)/pad_pairs

pad-pairs:
	@mkdir -p $(PAD_PAIRS_DIR)
	@$(CHECK_PYTHON) checks/pad_pairs.py $(PAD_PAIRS_DIR)/pairs.gds all
	@CHECK_REPORT=$(PAD_PAIRS_DIR)/pairs.rpt PAD_DRC_JOBS=$(PAD_DRC_JOBS) PAD_DRC_PYTHON=$(CHECK_PYTHON) \
	    $(CHECK_PYTHON) checks/pad_ring_drc.py $(PAD_PAIRS_DIR)/pairs.gds $(PAD_PAIRS_DIR)/run
	@tail -n 1 $(PAD_PAIRS_DIR)/pairs.rpt
	@$(CHECK_PYTHON) checks/pad_pairs.py --table $(PAD_PAIRS_DIR)/pairs.gds $(PAD_PAIRS_DIR)/run/cut | tee $(PAD_PAIRS_DIR)/pairs.txt

# BENCH AND SIMULATIONS
# The bench's latency is taken at zero delay, and the routed timing of each corner adds the
# delays of the layout at the pins.
check-latency:
	@rm -f $(foreach corner,slow fast,$(CHECKS_DIR)/latency_pins_$(corner).rpt)
	@$(foreach corner,$(LATENCY_CORNERS),$(call check_session,latency_pins_$(corner),latency_pins $(corner),\
	    $(call timing_session,latency_pins,$(corner),$(FUNC_SDC),func));)
	@$(call check_session,latency,latency,$(CHECK_PYTHON) checks/latency.py $(LATENCY_LOG) $(CHECKS_DIR)/latency.csv \
	    $(foreach corner,slow fast,$(corner)=$(CHECKS_DIR)/latency_pins_$(corner).rpt))
	@$(call check_verdict,latency,latency)

check-reset-xcheck:
	@$(call check_session,reset_xcheck,reset_xcheck,$(call CHECK_SIMULATE,reset_xcheck_tb,\
	    $(XCHECK_SOURCES) tests/reset_xcheck_tb.sv,+report=$(CHECKS_DIR)/reset_xcheck.rpt +reset_ns=$(XCHECK_RESET_NS)))
	@$(call check_verdict,reset_xcheck,reset_xcheck)

# The chains are traced in the netlist first, and their lengths handed to the shift harness.
# Registers that the layout keeps off the chains are named in SCAN_EXCLUSIONS: the standard
# part's LOG_SITE_OFF registers. The deep-log part and its grade have none.
SCAN_EXCLUSIONS ?= checks/scan_exclusions.csv

check-scan-flush:
	@$(call check_session,scan_chains,scan_chains,SCAN_NETLIST=$(SCAN_NETLIST) SCAN_LENGTHS=$(CHECKS_DIR)/scan_lengths.txt \
	    SCAN_EXCLUSIONS=$(SCAN_EXCLUSIONS) $(CHECK_STA) -no_init -no_splash -exit checks/scan_chains.tcl)
	@$(call check_verdict,scan_chains,scan_chains)
	@$(call check_session,scan_flush,scan_flush,$(call CHECK_SIMULATE,scan_flush_tb,\
	    $(SCAN_NETLIST) tests/scan_flush_tb.sv,+report=$(CHECKS_DIR)/scan_flush.rpt \
	    $(SCAN_FLUSH_ARGS) $$(cat $(CHECKS_DIR)/scan_lengths.txt)))
	@$(call check_verdict,scan_flush,scan_flush)

# GROUPS
# The routed checks run after sign-off, whose timing run leaves the parasitics.
# In CI the spare islands are judged on the placed design, and so are their bad inputs. A metal
# ECO leaves the placement as it is, so its connection table is not applied there.
checks-ci: check-floorplan
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spares SPARES_DEF=$(FLOORPLAN_DEF) SPARES_CONNECTIONS=

checks: check-floorplan check-lane-spread check-output-skew check-spi-miso check-clock-tree check-signal-layers \
    check-tm2-spacing check-pad-ring-drc check-latency check-reset-xcheck check-scan-flush check-lockups check-spares

# AFTER SIGN-OFF
# Runs once a whole sign-off run has left its parasitics in PARASITICS_DIR. The latency run of
# the bench comes first, then every check runs even after a miss, and the target fails if any
# of them did. Old reports are removed first, so that a check that stops early cannot show a
# verdict from an earlier run.
SIGNOFF_CHECKS = floorplan lane-spread output-skew spi-miso clock-tree signal-layers tm2-spacing pad-ring-drc latency reset-xcheck \
    scan-flush lockups spares fill-timing

signoff_reports_floorplan = floorplan
signoff_reports_lane-spread = lane_spread_slow lane_spread_fast
signoff_reports_output-skew = output_skew_slow output_skew_fast
signoff_reports_spi-miso = spi_miso_slow spi_miso_fast
signoff_reports_clock-tree = clock_tree_func_slow clock_tree_func_fast $(addprefix clock_tree_shift_,$(CLOCK_TREE_SHIFT))
signoff_reports_signal-layers = signal_layers
signoff_reports_spares = spares
signoff_reports_tm2-spacing = tm2_spacing
signoff_reports_pad-ring-drc = pad_ring_drc
signoff_reports_latency = latency_pins_slow latency_pins_fast latency
signoff_reports_reset-xcheck = reset_xcheck
signoff_reports_scan-flush = scan_chains scan_flush
signoff_reports_lockups = lockup_fanout
signoff_reports_fill-timing = $(FILL_REPORTS)

# $(1) check; prints one line with the verdict of every session of the check
signoff_summary = result=PASS; verdicts=""; \
    for report in $(signoff_reports_$(1)); do \
        line=$$(tail -n 1 $(CHECKS_DIR)/$$report.rpt 2>/dev/null); \
        if [ -z "$$line" ]; then line="$$report: no report"; fi; \
        echo "$$line" | grep -q "^[^:]* PASS:" || result=FAIL; \
        verdicts="$$verdicts$${verdicts:+; }$$line"; \
    done; \
    echo "check-$(1) $$result: $$verdicts"; \
    if [ $$result != PASS ]; then failed=$$((failed + 1)); fi

# The removal stands on a line of its own, so that make -n only prints it.
signoff-checks:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/*.rpt $(CHECKS_DIR)/scan_lengths.txt $(CHECKS_DIR)/latency.csv $(LATENCY_LOG)
	@if [ ! -f $(SPEF_slow) ] || [ ! -f $(SPEF_fast) ]; then echo "signoff-checks: no parasitics in $(PARASITICS_DIR)"; fi; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LATENCY_SIM); then latency_run=PASS; \
	else latency_run=FAIL; rm -f $(LATENCY_LOG); fi; \
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(addprefix check-,$(SIGNOFF_CHECKS)); \
	failed=0; \
	echo "OWN CHECKS AFTER SIGN-OFF"; \
	echo "$(LATENCY_SIM) $$latency_run: log in $(LATENCY_LOG)"; \
	if [ $$latency_run != PASS ]; then failed=1; fi; \
	$(foreach check,$(SIGNOFF_CHECKS),$(call signoff_summary,$(check));) \
	if [ $$failed -gt 0 ]; then echo "signoff-checks FAIL: $$failed of $(words sim-latency $(SIGNOFF_CHECKS)) missed"; exit 1; fi; \
	echo "signoff-checks PASS: sim-latency and $(words $(SIGNOFF_CHECKS)) checks"

# DELIBERATE BAD INPUTS
# Each check must fail on its bad input, with the miss that the input was made for.
# $(1) check target, $(2) make arguments with the bad input, $(3) text of the expected miss
expect_miss = mkdir -p $(CHECKS_DIR)/faults; \
    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) $(2) CHECKS_DIR=$(CHECKS_DIR)/faults > $(CHECKS_DIR)/faults/$(1).out 2>&1; then \
        cat $(CHECKS_DIR)/faults/$(1).out; echo "$(1) passed a deliberate bad input"; exit 1; \
    fi; \
    if ! grep -q -e "$(3)" $(CHECKS_DIR)/faults/$(1).out; then \
        cat $(CHECKS_DIR)/faults/$(1).out; echo "$(1) failed on a deliberate bad input, but without: $(3)"; exit 1; \
    fi; \
    grep -e "$(3)" $(CHECKS_DIR)/faults/$(1).out | head -n 2; echo "$(1) fails on its deliberate bad input, as it should"

check-floorplan-fault:
	@$(call expect_miss,check-floorplan,FLOORPLAN_CONFIG=tests/cases/floorplan_layers.mk,MAX_ROUTING_LAYER is TopMetal1)
	@$(call expect_miss,check-floorplan,SCAN_EXCLUSIONS=tests/cases/scan_exclusions_unknown.csv,MISS 0 of the 1 registers of the exclusion table)

check-lane-spread-fault:
	@$(call expect_miss,check-lane-spread,CHECK_SDF=tests/cases/lane_spread_slow_bit.sdf,MISS rx1: spread .* to rx1_data.5.)

check-output-skew-fault:
	@$(call expect_miss,check-output-skew,CHECK_SDF=tests/cases/output_skew_slow_pin.sdf,MISS log_data.9. rise)

# The spi_miso pad takes 12 ns, which puts the change well over 35 ns after the fall at either
# corner. The routed netlist keeps three edges, so an RTL count of two must fail, and a corner
# without parasitics leaves the check without a figure.
check-spi-miso-fault:
	@$(call expect_miss,check-spi-miso,CHECK_SDF=tests/cases/spi_miso_slow_pad.sdf,MISS spi_miso rise .* ns after the spi_sclk fall, over 35.0 ns)
	@$(call expect_miss,check-spi-miso,SPI_MISO_EDGES=2,MISS the netlist has 3 clk_core edges from spi_sclk to .*, the RTL 2)
	@$(call expect_miss,check-spi-miso,SPEF_fast=$(CHECKS_DIR)/faults/missing.spef,spi_miso fast FAIL: stopped before its verdict)

check-clock-tree-fault:
	@$(call expect_miss,check-clock-tree,FUNC_SDC="$(FUNC_SDC) tests/cases/clock_tree_slew.sdc",over the 0.010 ns slew limit)

# The slow parasitics lose the net of one csr register, which no check may accept.
PARASITICS_CASE = $(CHECKS_DIR)/faults/parasitics_missing_net.spef

$(PARASITICS_CASE): tests/cases/parasitics_missing_net.txt $(SPEF_slow)
	@mkdir -p $(dir $@)
	@MISSING_NET="$$(cat $<)" awk 'BEGIN { net = ENVIRON["MISSING_NET"] } \
	    /^\*NAME_MAP/ { names = 1 } \
	    /^\*(PORTS|D_NET)/ { names = 0 } \
	    names && $$2 == net { alias = $$1 } \
	    /^\*D_NET/ { skip = ($$2 == alias || $$2 == net) } \
	    skip && /^\*END/ { skip = 0; dropped = 1; next } \
	    !skip { print } \
	    END { exit !dropped }' $(SPEF_slow) > $@ || { rm -f $@; echo "no net $$(cat $<) in $(SPEF_slow)"; exit 1; }

check-parasitics-fault: $(PARASITICS_CASE)
	@$(call expect_miss,check-clock-tree,SPEF_slow=$(PARASITICS_CASE),drivers without parasitics beyond the bond pad nets)

# The routed layout with one wire of a signal net moved up to TopMetal1.
SIGNAL_LAYERS_CASE = $(CHECKS_DIR)/faults/signal_layers_top_metal.def

$(SIGNAL_LAYERS_CASE): tests/cases/signal_layers_net.txt $(ROUTED_DEF)
	@mkdir -p $(dir $@)
	@MOVED_NET="$$(cat $<)" awk 'BEGIN { net = ENVIRON["MOVED_NET"] } \
	    /^ *- / { inside = ($$2 == net) } \
	    inside && !moved && /^ *(NEW|\+ ROUTED) Metal[1-5] \( [^)]*\) \( [^)]*\) *$$/ { sub(/Metal[1-5]/, "TopMetal1"); moved = 1 } \
	    { print } \
	    END { exit !moved }' $(ROUTED_DEF) > $@ || { rm -f $@; echo "no plain wire of net $$(cat $<) in $(ROUTED_DEF)"; exit 1; }

check-signal-layers-fault: $(SIGNAL_LAYERS_CASE)
	@$(call expect_miss,check-signal-layers,ROUTED_DEF=$(SIGNAL_LAYERS_CASE),MISS net $$(cat tests/cases/signal_layers_net.txt): TopMetal1 at)

# The routed layout without one island, and with one spare input moved from its tie net onto
# the first logic net of the DEF.
SPARES_GONE_ISLAND = north_3
SPARES_GONE_CASE = $(CHECKS_DIR)/faults/spares_island_gone.def
SPARES_MOVED_CELL = spare_channel_3_nand2_0
SPARES_MOVED_PIN = A
SPARES_MOVED_CASE = $(CHECKS_DIR)/faults/spares_input_moved.def

$(SPARES_GONE_CASE): $(SPARES_DEF)
	@mkdir -p $(dir $@)
	@awk -v prefix=spare_$(SPARES_GONE_ISLAND)_ 'BEGIN { pattern = "\\( " prefix "[a-z0-9_]+ [A-Z0-9_]+ \\)" } \
	    NR == FNR { if (/^COMPONENTS/) inside = 1; else if (/^END COMPONENTS/) inside = 0; \
	        else if (inside && /^ *- / && index($$2, prefix) == 1) gone++; next } \
	    /^COMPONENTS/ { print "COMPONENTS " $$2 - gone " ;"; inside = 1; next } \
	    /^END COMPONENTS/ { inside = 0 } \
	    inside && /^ *- / { skip = (index($$2, prefix) == 1) } \
	    skip { if (/;/) skip = 0; next } \
	    { gsub(pattern, "") } \
	    { print } \
	    END { exit !gone }' $(SPARES_DEF) $(SPARES_DEF) > $@ || { rm -f $@; echo "no island $(SPARES_GONE_ISLAND) in $(SPARES_DEF)"; exit 1; }

$(SPARES_MOVED_CASE): $(SPARES_DEF)
	@mkdir -p $(dir $@)
	@awk -v pin="( $(SPARES_MOVED_CELL) $(SPARES_MOVED_PIN) )" '/^NETS/ { nets = 1 } /^END NETS/ { nets = 0 } \
	    nets && index($$0, pin) { line = $$0; at = index(line, pin); \
	        $$0 = substr(line, 1, at - 1) substr(line, at + length(pin)); removed = 1 } \
	    nets && !moved && /^ *- / && $$2 !~ /^spare_/ { at = index($$0, $$2) + length($$2); \
	        $$0 = substr($$0, 1, at - 1) " " pin substr($$0, at); moved = 1 } \
	    { print } \
	    END { exit !(moved && removed) }' $(SPARES_DEF) > $@ || { rm -f $@; echo "no pin $(SPARES_MOVED_CELL)/$(SPARES_MOVED_PIN) in $(SPARES_DEF)"; exit 1; }

# The connection table with a row that the layout does not hold, and, where the layout has a
# table, the table without the row of one spare pin in use. Both are made afresh at every run,
# since the table may change between runs that share a folder.
SPARES_EXTRA_CASE = $(CHECKS_DIR)/faults/spares_extra_row.csv
SPARES_EXTRA_PIN = $(shell tail -n 1 tests/cases/spares_extra_row.csv | cut -d , -f 1,2 | tr , /)
SPARES_DROPPED_PIN = $(shell cat tests/cases/spares_dropped_pin.txt)
SPARES_DROPPED_CASE = $(CHECKS_DIR)/faults/spares_dropped_row.csv

$(SPARES_EXTRA_CASE): tests/cases/spares_extra_row.csv $(SPARES_CONNECTIONS) FORCE
	@mkdir -p $(dir $@)
	@{ if [ -n "$(SPARES_CONNECTIONS)" ]; then cat $(SPARES_CONNECTIONS); else head -n 1 $<; fi; tail -n +2 $<; } > $@

$(SPARES_DROPPED_CASE): tests/cases/spares_dropped_pin.txt $(SPARES_CONNECTIONS) FORCE
	@mkdir -p $(dir $@)
	@grep -v -F "$$(tr / , < $<)," $(SPARES_CONNECTIONS) > $@; \
	test $$(($$(wc -l < $(SPARES_CONNECTIONS)) - $$(wc -l < $@))) = 1 || { rm -f $@; echo "no single row of $(SPARES_DROPPED_PIN) in $(SPARES_CONNECTIONS)"; exit 1; }

check-spares-fault: $(SPARES_GONE_CASE) $(SPARES_MOVED_CASE) $(SPARES_EXTRA_CASE) $(if $(SPARES_CONNECTIONS),$(SPARES_DROPPED_CASE))
	@$(call expect_miss,check-spares,SPARES_DEF=$(SPARES_GONE_CASE),MISS island $(SPARES_GONE_ISLAND): 18 of 18 cells missing)
	@$(call expect_miss,check-spares,SPARES_DEF=$(SPARES_MOVED_CASE),MISS $(SPARES_MOVED_CELL)/$(SPARES_MOVED_PIN) is on net [^ ]* not on spare_)
	@$(call expect_miss,check-spares,SPARES_CONNECTIONS=$(SPARES_EXTRA_CASE),MISS $(SPARES_EXTRA_PIN) is on net [^ ]* not on [^ ]* as the connection table lists)
	@$(if $(SPARES_CONNECTIONS),$(call expect_miss,check-spares,SPARES_CONNECTIONS=$(SPARES_DROPPED_CASE),MISS $(SPARES_DROPPED_PIN) .* the connection table does not list it))

# Two of the kit's pad cells that abut, an IOVDD pad with an input pad on its right.
PAD_DRC_CASE = $(CHECKS_DIR)/faults/pad_pairs_iovdd_in.gds

$(PAD_DRC_CASE): checks/pad_pairs.py
	@mkdir -p $(dir $@)
	@$(CHECK_PYTHON) checks/pad_pairs.py $@ IOVdd:In

check-pad-ring-drc-fault: $(PAD_DRC_CASE)
	@$(call expect_miss,check-pad-ring-drc,PAD_DRC_LAYOUT=$(PAD_DRC_CASE),MISS Cnt.b: 82 markers)

check-tm2-spacing-fault:
	@$(call expect_miss,check-tm2-spacing,TM2_LAYOUT=tests/cases/tm2_close.def,MISS 4.000 um between TopMetal2 lines)

# Without the routed design only the bench's figure is judged, and it alone is over the limit.
check-latency-fault:
	@$(call expect_miss,check-latency,LATENCY_LOG=tests/cases/latency_over.log LATENCY_CORNERS=,MISS the bench's 12.40 core cycles are over 12)

# A slow site_fail pad pushes the routed figure over the limit, and a corner without
# parasitics leaves the check without a figure.
check-latency-routed-fault:
	@$(call expect_miss,check-latency,CHECK_SDF=tests/cases/latency_site_pad.sdf,latency slow FAIL: .* core cycles at the pins, over 12)
	@$(call expect_miss,check-latency,SPEF_fast=$(CHECKS_DIR)/faults/missing.spef,latency fast FAIL: the routed timing did not complete)

# The RTL serves here, so that the case runs before there is a netlist. A part built from a
# patched copy names the copy's files in XCHECK_RTL.
XCHECK_RTL ?= -f $(RTL_LIST)

check-reset-xcheck-fault:
	@$(call expect_miss,check-reset-xcheck,XCHECK_SOURCES="$(XCHECK_RTL)" XCHECK_RESET_NS=0,control outputs unknown after reset)

# The small stitched netlist shifts whole; with a link cut, one chain given a flop too many, or
# a scan enable that log_hold can take away, the check must fail.
# The same netlist with registers off the chains passes with its exclusion table, and fails where
# the table leaves out the spare flop in use or the plain register, or names a register on a
# chain or none at all. Where the layout has a table, its placed netlist, which CI builds too,
# must fail without the table's first row.
SCAN_SPARES = SCAN_NETLIST=tests/cases/scan_spares.v
SCAN_DROPPED_CASE = $(CHECKS_DIR)/faults/scan_exclusions_short.csv

$(SCAN_DROPPED_CASE): $(SCAN_EXCLUSIONS) FORCE
	@mkdir -p $(dir $@)
	@sed -e 2d $(SCAN_EXCLUSIONS) > $@

check-scan-flush-fault: $(if $(SCAN_EXCLUSIONS),$(SCAN_DROPPED_CASE))
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan-flush SCAN_NETLIST=tests/cases/scan_chains.v SCAN_EXCLUSIONS= CHECKS_DIR=$(CHECKS_DIR)/faults
	@$(call expect_miss,check-scan-flush,SCAN_NETLIST=tests/cases/scan_chains_cut.v SCAN_EXCLUSIONS=,chain 8 is cut)
	@$(call expect_miss,check-scan-flush,SCAN_NETLIST=tests/cases/scan_chains.v SCAN_EXCLUSIONS= SCAN_FLUSH_ARGS=+length5=4,MISS chain 5)
	@$(call expect_miss,check-scan-flush,SCAN_NETLIST=tests/cases/scan_chains_hold.v SCAN_EXCLUSIONS=,MISS chain 6)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan-flush $(SCAN_SPARES) \
	    SCAN_EXCLUSIONS=tests/cases/scan_spares.csv CHECKS_DIR=$(CHECKS_DIR)/faults
	@$(call expect_miss,check-scan-flush,$(SCAN_SPARES) SCAN_EXCLUSIONS=tests/cases/scan_spares_unnamed_spare.csv,MISS spare_island_flop_1 is a used spare flop on no chain)
	@$(call expect_miss,check-scan-flush,$(SCAN_SPARES) SCAN_EXCLUSIONS=tests/cases/scan_spares_unnamed_register.csv,MISS 1 of [0-9]* flops are on no chain and not in the exclusion table)
	@$(call expect_miss,check-scan-flush,$(SCAN_SPARES) SCAN_EXCLUSIONS=tests/cases/scan_spares_wrong.csv,MISS u_chain1_flop0 of the exclusion table is on chain 1)
	@$(call expect_miss,check-scan-flush,$(SCAN_SPARES) SCAN_EXCLUSIONS=tests/cases/scan_spares_wrong.csv,MISS u_lost_flop of the exclusion table is no flop of the netlist)
	@$(if $(SCAN_EXCLUSIONS),$(call expect_miss,check-scan-flush,SCAN_NETLIST=$(PLACED_NETLIST) SCAN_EXCLUSIONS=$(SCAN_DROPPED_CASE),MISS 1 of [0-9]* flops are on no chain and not in the exclusion table))

# The cases of the routed checks need the routed design and its parasitics.
checks-faults-ci: check-floorplan-fault check-tm2-spacing-fault check-latency-fault check-reset-xcheck-fault \
    check-scan-flush-fault
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spares-fault SPARES_DEF=$(FLOORPLAN_DEF) \
	    SPARES_CONNECTIONS= CHECKS_DIR=$(CHECKS_DIR)/placed

checks-faults: checks-faults-ci check-lane-spread-fault check-output-skew-fault check-spi-miso-fault check-clock-tree-fault \
    check-parasitics-fault check-signal-layers-fault check-latency-routed-fault \
    pad-order-fault reports-fault report-groups-fault check-lockups-fault fill-timing-fault check-spares-fault views-fault \
    check-pad-ring-drc-fault

.PHONY: signoff-checks check-floorplan check-lane-spread check-output-skew check-spi-miso check-clock-tree check-signal-layers \
    check-tm2-spacing check-latency check-reset-xcheck check-scan-flush checks-ci checks checks-faults-ci checks-faults \
    check-floorplan-fault check-lane-spread-fault check-output-skew-fault check-spi-miso-fault check-clock-tree-fault \
    check-parasitics-fault check-signal-layers-fault check-tm2-spacing-fault check-latency-fault \
    check-latency-routed-fault check-reset-xcheck-fault check-scan-flush-fault check-spares check-spares-fault \
    check-pad-ring-drc check-pad-ring-drc-fault pad-pairs
