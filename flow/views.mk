# HAND-OFF VIEWS
# Built from the routed layout and the parasitics of the sign-off run into VIEWS_DIR. The
# layout is read from its DEF by the open OpenROAD, and timing by the open timer.
VIEWS_DIR ?= $(DESIGN_DIR)/views
VIEWS_WORK ?= $(DESIGN_DIR)/views_work
VIEWS_OPENROAD = $(CHECK_OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
VIEWS_STA = $(CHECK_STA) -no_init -no_splash -threads $(THREADS) -exit
VIEWS_PYTHON = $(CHECK_PYTHON)

FINAL_DEF ?= $(FINAL_DIR)/$(TOP).def
PLATFORM_HOME = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM = $(LOG_SRAM)
VIEWS_LEFS = $(addprefix $(PLATFORM_HOME)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef $(VIEWS_SRAM).lef)

# CORNERS
# Each corner's Liberty files are those that sign-off reads: the cells, the pads at the
# corner, the SRAM, the ring's corner and filler cells and the bond pad.
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
views_pads_slow_1p08V_125C = slow_1p08V_3p0V_125C
views_pads_typ_1p20V_25C = typ_1p2V_3p3V_25C
views_pads_fast_1p32V_m40C = fast_1p32V_3p6V_m40C
views_sram_slow_1p08V_125C = slow_1p08V_125C
views_sram_typ_1p20V_25C = typ_1p20V_25C
views_sram_fast_1p32V_m40C = fast_1p32V_m55C
views_liberty = $(PLATFORM_HOME)/lib/sg13g2_stdcell_$(1).lib \
    $(PDK_LIBS)/sg13g2_io/lib/sg13g2_io_$(views_pads_$(1)).lib \
    $(PDK_LIBS)/sg13g2_sram/lib/$(VIEWS_SRAM)_$(views_sram_$(1)).lib \
    $(RING_LIBERTY) \
    tests/bondpad_70x70.lib

VIEWS_MODES = func shift
views_sdc_func = $(FUNC_SDC)
views_sdc_shift = $(SHIFT_SDC)

# VIEWS
VIEWS_GDS = $(VIEWS_DIR)/$(TOP).gds
VIEWS_LEF = $(VIEWS_DIR)/$(TOP).lef
VIEWS_NETLIST = $(VIEWS_DIR)/$(TOP).v
VIEWS_NETLIST_PG = $(VIEWS_DIR)/$(TOP)_pg.v
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner)_early.lib)
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEWS = $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_NETLIST_PG) $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_SDC)

.PHONY: views views-build views-readback views-compare views-fault views-check-gds views-check-lef \
    views-check-netlist views-check-netlist_pg

$(VIEWS_GDS): $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_NETLIST): $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_%.spef: $(PARASITICS_DIR)/%.spef
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLIST WITH SUPPLIES
$(VIEWS_LEF) $(VIEWS_NETLIST_PG) &: $(FINAL_DEF) flow/views_abstract.tcl flow/views_abstract.py
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(FINAL_DEF) VIEWS_LEF_RAW=$(VIEWS_WORK)/$(TOP)_raw.lef \
	    VIEWS_NETLIST_PG=$(VIEWS_NETLIST_PG) $(VIEWS_OPENROAD) flow/views_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	    || { tail -n 20 $(VIEWS_WORK)/abstract.log; exit 1; }
	$(VIEWS_PYTHON) flow/views_abstract.py $(VIEWS_WORK)/$(TOP)_raw.lef $(VIEWS_LEF)

# TIMING MODELS
# One corner a session, since with several corners loaded the fast model takes the slow
# corner's delays. The driving cells are left out, or the clock port's driver would be
# counted into every arc. Each corner has a late library and an early one, which differ only
# in the output delays, and both carry the SDC's derates.
$(VIEWS_WORK)/model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -h -v '^ *set_driving_cell' $(FUNC_SDC) > $@

define views_model_rule
$(VIEWS_DIR)/$(TOP)_$(1).lib $(VIEWS_DIR)/$(TOP)_$(1)_early.lib &: $(VIEWS_WORK)/model.sdc $(FINAL_NETLIST) \
    $(PARASITICS_DIR)/$(1).spef flow/views_model.tcl flow/views_model.py
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_LIBERTY="$(call views_liberty,$(1))" VIEWS_NETLIST=$(FINAL_NETLIST) VIEWS_TOP=$(TOP) \
	    VIEWS_SDC=$(VIEWS_WORK)/model.sdc VIEWS_SPEF=$(PARASITICS_DIR)/$(1).spef VIEWS_CORNER=$(1) \
	    VIEWS_OUT=$(VIEWS_WORK)/model_$(1).lib VIEWS_ARCS=$(VIEWS_WORK)/arcs_$(1).txt \
	    $(VIEWS_STA) flow/views_model.tcl > $(VIEWS_WORK)/model_$(1).log 2>&1 \
	    || { tail -n 20 $(VIEWS_WORK)/model_$(1).log; exit 1; }
	$(VIEWS_PYTHON) flow/views_model.py $(VIEWS_WORK)/model_$(1).lib $(VIEWS_WORK)/arcs_$(1).txt $(VIEWS_WORK)/model.sdc \
	    $(VIEWS_DIR)/$(TOP)_$(1).lib $(VIEWS_DIR)/$(TOP)_$(1)_early.lib \
	    || { rm -f $(VIEWS_DIR)/$(TOP)_$(1).lib $(VIEWS_DIR)/$(TOP)_$(1)_early.lib; exit 1; }
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model_rule,$(corner))))

# CONSTRAINTS
# Each mode's SDC as the timer applies it to the final netlist, with its worst slacks for
# the read-back.
$(VIEWS_DIR)/$(TOP)_%.sdc: $(FINAL_NETLIST) flow/views_sdc.tcl FORCE
	@mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_LIBERTY="$(call views_liberty,slow_1p08V_125C)" VIEWS_NETLIST=$(FINAL_NETLIST) VIEWS_TOP=$(TOP) \
	    VIEWS_SDC="$(views_sdc_$*)" VIEWS_OUT=$@ VIEWS_SLACK=$(VIEWS_WORK)/$*.slack \
	    $(VIEWS_STA) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }

views-build: $(VIEWS)

# READ-BACK
# Each view is read by its consumer, which prints "views NAME PASS: ..." or "... FAIL: ...".
# The sessions keep their reports in VIEWS_WORK/readback. VIEWS_CHECKED names another file for
# the one view that a session reads, as the cases of views-fault do.
views-readback: CHECKS_DIR = $(VIEWS_WORK)/readback
VIEWS_READBACK = gds lef netlist netlist_pg $(addprefix liberty_,$(VIEWS_CORNERS)) \
    $(addprefix sdc_,$(VIEWS_MODES)) $(addprefix spef_,$(VIEWS_CORNERS))
VIEWS_NETLIST_REPORT ?= $(CHECKS_DIR)/netlist.rpt
VIEWS_CHECKED ?=
VIEWS_CHECKED_EARLY ?=

views-check-gds:
	@$(call check_session,gds,views gds,$(VIEWS_PYTHON) checks/views_gds.py $(or $(VIEWS_CHECKED),$(VIEWS_GDS)) $(FINAL_DEF) $(TOP))
	@$(call check_verdict,views gds,gds)

views-check-lef:
	@$(call check_session,lef,views lef,VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_LEF=$(or $(VIEWS_CHECKED),$(VIEWS_LEF)) \
	    VIEWS_DEF=$(FINAL_DEF) VIEWS_TOP=$(TOP) $(VIEWS_OPENROAD) checks/views_lef.tcl)
	@$(call check_verdict,views lef,lef)

views-check-netlist:
	@$(call check_session,netlist,views netlist,VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_NETLIST=$(or $(VIEWS_CHECKED),$(VIEWS_NETLIST)) \
	    VIEWS_NAME=netlist VIEWS_PORTS=63 VIEWS_TOP=$(TOP) $(VIEWS_OPENROAD) checks/views_netlist.tcl)
	@$(call check_verdict,views netlist,netlist)

views-check-netlist_pg:
	@$(call check_session,netlist_pg,views netlist_pg,VIEWS_LEFS="$(VIEWS_LEFS)" \
	    VIEWS_NETLIST=$(or $(VIEWS_CHECKED),$(VIEWS_NETLIST_PG)) VIEWS_NAME=netlist_pg VIEWS_PORTS=67 \
	    VIEWS_SAME_AS=$(VIEWS_NETLIST_REPORT) VIEWS_TOP=$(TOP) $(VIEWS_OPENROAD) checks/views_netlist.tcl)
	@$(call check_verdict,views netlist_pg,netlist_pg)

views-check-liberty_%:
	@$(call check_session,liberty_$*,views liberty $*,VIEWS_MODEL=$(or $(VIEWS_CHECKED),$(VIEWS_DIR)/$(TOP)_$*.lib) \
	    VIEWS_EARLY_MODEL=$(or $(VIEWS_CHECKED_EARLY),$(VIEWS_DIR)/$(TOP)_$*_early.lib) VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_TOP=$(TOP) VIEWS_CORNER=$* VIEWS_WRAPPER=$(CHECKS_DIR)/wrapper_$*.v \
	    $(VIEWS_STA) checks/views_liberty.tcl)
	@$(call check_verdict,views liberty $*,liberty_$*)

views-check-sdc_%:
	@$(call check_session,sdc_$*,views sdc $*,VIEWS_LIBERTY="$(call views_liberty,slow_1p08V_125C)" \
	    VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_TOP=$(TOP) VIEWS_MODE=$* VIEWS_SDC=$(or $(VIEWS_CHECKED),$(VIEWS_DIR)/$(TOP)_$*.sdc) \
	    VIEWS_SOURCE_SDC="$(views_sdc_$*)" VIEWS_SLACK=$(VIEWS_WORK)/$*.slack $(VIEWS_STA) checks/views_constraints.tcl)
	@$(call check_verdict,views sdc $*,sdc_$*)

views-check-spef_%:
	@$(call check_session,spef_$*,views spef $*,VIEWS_LIBERTY="$(call views_liberty,$*)" VIEWS_NETLIST=$(VIEWS_NETLIST) \
	    VIEWS_TOP=$(TOP) VIEWS_CORNER=$* VIEWS_SPEF=$(or $(VIEWS_CHECKED),$(VIEWS_DIR)/$(TOP)_$*.spef) \
	    VIEWS_BOND_PAD_NETS=63 $(VIEWS_STA) checks/views_parasitics.tcl)
	@$(call check_verdict,views spef $*,spef_$*)

# Every session runs even after a miss, one at a time. The netlist comes before the one with
# supply pins, which compares its instance count.
views-readback:
	@$(MAKE) --no-print-directory -k -j 1 -f $(firstword $(MAKEFILE_LIST)) CHECKS_DIR=$(CHECKS_DIR) \
	    $(addprefix views-check-,$(VIEWS_READBACK)) || true
	@failed=""; \
	for report in $(VIEWS_READBACK); do \
	    tail -n 1 $(CHECKS_DIR)/$$report.rpt 2>/dev/null | grep -q "^views [a-z_]*[ a-z0-9_A-Z]* PASS:" || failed="$$failed $$report"; \
	done; \
	if [ -n "$$failed" ]; then echo "views FAIL: a miss in$$failed"; exit 1; fi; \
	echo "views PASS: $(words $(VIEWS_READBACK)) read-backs"

# The old reports go first, so that a session that stops early shows no verdict of an earlier run.
views: views-build
	@rm -rf $(VIEWS_WORK)/readback
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-readback
	@ls -l $(VIEWS)

# MODEL AGAINST FLAT TIMING
# Each corner's late and early models against the routed chip with its parasitics, on every
# lane pin and the log port. A difference over its limit passes only where VIEWS_KNOWN names
# it, a file of lines "CORNER PIN CHECK LIMIT_PS CAUSE" with CORNER slow, typical or fast.
VIEWS_COMPARE_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_LANE_LIMIT ?= 0.050
VIEWS_WINDOW_LIMIT ?= 0.010
VIEWS_KNOWN ?=

# Typical keeps the bounds of slow and fast. The lane bound is the hold uncertainty that the
# constraints hold at every corner, and the window bound twice the early-window error that
# late-only arcs gave at slow. Typical delays lie between those of fast and slow, and so does
# the models' residual (release 1.1: 3 ps at slow, 2 ps at typical, 1 ps at fast).
VIEWS_LANE_LIMIT_typ_1p20V_25C ?= 0.050
VIEWS_WINDOW_LIMIT_typ_1p20V_25C ?= 0.010
views_lane_limit = $(or $(VIEWS_LANE_LIMIT_$(1)),$(VIEWS_LANE_LIMIT))
views_window_limit = $(or $(VIEWS_WINDOW_LIMIT_$(1)),$(VIEWS_WINDOW_LIMIT))
views_corner_name = $(patsubst typ,typical,$(firstword $(subst _, ,$(1))))
views_compare_late = $(or $(VIEWS_COMPARE_LATE_$(1)),$(VIEWS_DIR)/$(TOP)_$(1).lib)
views_compare_early = $(or $(VIEWS_COMPARE_EARLY_$(1)),$(VIEWS_DIR)/$(TOP)_$(1)_early.lib)
views-compare: CHECKS_DIR = $(VIEWS_WORK)/compare
views-compare: $(foreach corner,$(VIEWS_COMPARE_CORNERS),$(call views_compare_late,$(corner)) \
    $(call views_compare_early,$(corner)) $(PARASITICS_DIR)/$(corner).spef) $(FINAL_NETLIST) $(FUNC_SDC) $(VIEWS_KNOWN)
	@rm -f $(foreach corner,$(VIEWS_COMPARE_CORNERS),$(addprefix $(CHECKS_DIR)/,flat_$(corner).rpt \
	    flat_$(corner).txt compare_$(corner).rpt model_$(corner).txt))
	@$(foreach corner,$(VIEWS_COMPARE_CORNERS),\
	    $(call check_session,flat_$(corner),views compare flat $(call views_corner_name,$(corner)),VIEWS_SIDE=flat VIEWS_CORNER=$(call views_corner_name,$(corner)) \
	        VIEWS_LIBERTY="$(call views_liberty,$(corner))" VIEWS_NETLIST=$(FINAL_NETLIST) VIEWS_TOP=$(TOP) \
	        VIEWS_SDC="$(FUNC_SDC)" VIEWS_SPEF=$(PARASITICS_DIR)/$(corner).spef \
	        VIEWS_RESULTS=$(CHECKS_DIR)/flat_$(corner).txt $(VIEWS_STA) checks/views_compare.tcl); \
	    $(call check_session,compare_$(corner),views compare $(call views_corner_name,$(corner)),VIEWS_SIDE=model VIEWS_CORNER=$(call views_corner_name,$(corner)) \
	        VIEWS_LIBERTY=$(PLATFORM_HOME)/lib/sg13g2_stdcell_$(corner).lib \
	        VIEWS_MODEL=$(call views_compare_late,$(corner)) VIEWS_EARLY_MODEL=$(call views_compare_early,$(corner)) \
	        VIEWS_NETLIST=$(FINAL_NETLIST) VIEWS_TOP=$(TOP) VIEWS_WRAPPER=$(CHECKS_DIR)/wrapper.v \
	        VIEWS_RESULTS=$(CHECKS_DIR)/model_$(corner).txt VIEWS_FLAT_RESULTS=$(CHECKS_DIR)/flat_$(corner).txt \
	        VIEWS_LANE_LIMIT=$(call views_lane_limit,$(corner)) VIEWS_WINDOW_LIMIT=$(call views_window_limit,$(corner)) \
	        VIEWS_KNOWN=$(VIEWS_KNOWN) \
	        $(VIEWS_STA) checks/views_compare.tcl);)
	@$(call check_verdict,views compare,$(addprefix compare_,$(VIEWS_COMPARE_CORNERS)))

# DELIBERATE BAD INPUTS
# Each case is made from the built views and must fail its read-back with its own miss. The
# rule needs every view that the cases and the good netlist's check read, so that it runs
# from a build with only the final layout and the parasitics.
VIEWS_FAULTS = $(VIEWS_WORK)/faults
views-fault: CHECKS_DIR = $(VIEWS_WORK)

$(VIEWS_FAULTS)/die_box.def: $(FINAL_DEF)
	@mkdir -p $(@D)
	awk '!moved && /^DIEAREA / { $$8 += 5000; moved = 1 } { print } END { exit !moved }' $< > $@ || { rm -f $@; exit 1; }

$(VIEWS_FAULTS)/no_cutouts.lef: $(VIEWS_LEF)
	@mkdir -p $(@D)
	cp $(VIEWS_WORK)/$(TOP)_raw.lef $@

$(VIEWS_FAULTS)/no_vss.lef: $(VIEWS_LEF)
	@mkdir -p $(@D)
	awk '/^  PIN VSS$$/ { skip = 1; dropped = 1 } !skip { print } /^  END VSS$$/ { skip = 0 } END { exit !dropped }' $< > $@ \
	    || { rm -f $@; exit 1; }

$(VIEWS_FAULTS)/open_supply.v: $(VIEWS_NETLIST_PG)
	@mkdir -p $(@D)
	awk '!dropped && /^ *\.VSS\(VSS\),$$/ { dropped = 1; next } { print } END { exit !dropped }' $< > $@ || { rm -f $@; exit 1; }

# The late model loses both arcs of log_data[9], or has them 50 ps late for the comparison, and
# the early model has them 30 ps early.
VIEWS_FAULT_CORNER = slow_1p08V_125C
VIEWS_FAULT_MODEL = $(VIEWS_DIR)/$(TOP)_$(VIEWS_FAULT_CORNER).lib
VIEWS_FAULT_EARLY_MODEL = $(VIEWS_DIR)/$(TOP)_$(VIEWS_FAULT_CORNER)_early.lib
views_shift_arc = awk -v shift=$(2) '/^    pin\("log_data\[9\]"\)/ { inside = 1 } inside && /^    \}$$/ { inside = 0 } \
    inside && /^          values\("[0-9.]+"\);$$/ && previous ~ /cell_(rise|fall)/ { \
        split($$0, parts, "\""); sub(/"[0-9.]+"/, sprintf("\"%.5f\"", parts[2] + shift)); moved++ } \
    { previous = $$0; print } END { exit moved != 2 }' $(1) > $@ || { rm -f $@; exit 1; }

$(VIEWS_FAULTS)/no_arc.lib: $(VIEWS_FAULT_MODEL)
	@mkdir -p $(@D)
	awk '/^    pin\("log_data\[9\]"\)/ { inside = 1 } inside && /^    \}$$/ { inside = 0 } \
	    inside && /^      timing\(\) \{/ { skip = 1; dropped = 1 } !skip { print } skip && /^      \}$$/ { skip = 0 } \
	    END { exit !dropped }' $< > $@ || { rm -f $@; exit 1; }

$(VIEWS_FAULTS)/late_arc.lib: $(VIEWS_FAULT_MODEL)
	@mkdir -p $(@D)
	$(call views_shift_arc,$<,0.050)

$(VIEWS_FAULTS)/early_arc.lib: $(VIEWS_FAULT_EARLY_MODEL)
	@mkdir -p $(@D)
	$(call views_shift_arc,$<,-0.030)

# The typical comparison is given the slow late model, and a typical late model with the arcs
# of log_data[9] 20 ps late.
VIEWS_FAULT_TYPICAL = typ_1p20V_25C

$(VIEWS_FAULTS)/slow_as_typical.lib: $(VIEWS_FAULT_MODEL)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_FAULTS)/typical_late_arc.lib: $(VIEWS_DIR)/$(TOP)_$(VIEWS_FAULT_TYPICAL).lib
	@mkdir -p $(@D)
	$(call views_shift_arc,$<,0.020)

$(VIEWS_FAULTS)/missing_pin.sdc: $(VIEWS_DIR)/$(TOP)_func.sdc
	@mkdir -p $(@D)
	cp $< $@
	echo 'set_false_path -to [get_pins u_core.u_out_stage.missing_register/D]' >> $@

$(VIEWS_FAULTS)/missing_net.spef: $(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.spef
	@mkdir -p $(@D)
	awk '!dropped && /^\*D_NET / { skip = 1 } skip && /^\*END/ { skip = 0; dropped = 1; next } !skip { print } \
	    END { exit !dropped }' $< > $@ || { rm -f $@; exit 1; }

VIEWS_FAULT_CASES = $(addprefix $(VIEWS_FAULTS)/,die_box.def no_cutouts.lef no_vss.lef open_supply.v no_arc.lib \
    late_arc.lib early_arc.lib slow_as_typical.lib typical_late_arc.lib missing_pin.sdc missing_net.spef)

views-fault: $(VIEWS_FAULT_CASES) $(VIEWS_NETLIST) $(VIEWS_GDS) $(VIEWS_FAULT_EARLY_MODEL) $(VIEWS_DIR)/$(TOP)_func.sdc
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check-netlist CHECKS_DIR=$(CHECKS_DIR)/faults
	@$(call expect_miss,views-check-gds,FINAL_DEF=$(VIEWS_FAULTS)/die_box.def,bounding box differs from the die area by 5.000 um)
	@$(call expect_miss,views-check-lef,VIEWS_CHECKED=$(VIEWS_FAULTS)/no_cutouts.lef,a TopMetal2 obstruction covers bond pad)
	@$(call expect_miss,views-check-lef,VIEWS_CHECKED=$(VIEWS_FAULTS)/no_vss.lef,MISS port VSS has no pin)
	@$(call expect_miss,views-check-netlist_pg,VIEWS_CHECKED=$(VIEWS_FAULTS)/open_supply.v,1 of [0-9]* supply pins unconnected)
	@$(call expect_miss,views-check-liberty_slow_1p08V_125C,VIEWS_CHECKED=$(VIEWS_FAULTS)/no_arc.lib,MISS no arc to log_data.9.)
	@$(call expect_miss,views-check-sdc_func,VIEWS_CHECKED=$(VIEWS_FAULTS)/missing_pin.sdc,warnings reading the SDC, first: .*missing_register)
	@$(call expect_miss,views-check-spef_slow_1p08V_125C,VIEWS_CHECKED=$(VIEWS_FAULTS)/missing_net.spef,drivers without parasitics beyond the bond pad nets)
	@$(call expect_miss,views-compare,VIEWS_COMPARE_CORNERS=$(VIEWS_FAULT_CORNER) \
	    VIEWS_COMPARE_LATE_$(VIEWS_FAULT_CORNER)=$(VIEWS_FAULTS)/late_arc.lib,OVER log_data.9. late differs by 5[0-9] ps)
	@$(call expect_miss,views-compare,VIEWS_COMPARE_CORNERS=$(VIEWS_FAULT_CORNER) \
	    VIEWS_COMPARE_EARLY_$(VIEWS_FAULT_CORNER)=$(VIEWS_FAULTS)/early_arc.lib,OVER log_data.9. early differs by 3[0-9] ps)
	@$(call expect_miss,views-compare,VIEWS_COMPARE_CORNERS=$(VIEWS_FAULT_TYPICAL) \
	    VIEWS_COMPARE_LATE_$(VIEWS_FAULT_TYPICAL)=$(VIEWS_FAULTS)/slow_as_typical.lib,late model is for 1.08 V and 125 C)
	@$(call expect_miss,views-compare,VIEWS_COMPARE_CORNERS=$(VIEWS_FAULT_TYPICAL) \
	    VIEWS_COMPARE_LATE_$(VIEWS_FAULT_TYPICAL)=$(VIEWS_FAULTS)/typical_late_arc.lib,OVER log_data.9. late differs by 2[0-9] ps)
	@echo "views-fault PASS: $(words $(VIEWS_FAULT_CASES)) bad inputs, each failed with its own miss"
