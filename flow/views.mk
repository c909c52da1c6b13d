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
VIEWS_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
VIEWS_LEFS = $(addprefix $(PLATFORM_HOME)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef $(VIEWS_SRAM).lef)

# CORNERS
# Each corner's Liberty files are those that sign-off reads: the cells, the pads at the
# corner, the SRAM, the ring's placeholder pads and the bond pad.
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
    $(PDK_LIBS)/sg13g2_io/lib/sg13g2_io_dummy.lib \
    tests/bondpad_70x70.lib

VIEWS_MODES = func shift
views_sdc_func = $(FUNC_SDC)
views_sdc_shift = $(SHIFT_SDC)

# VIEWS
VIEWS_GDS = $(VIEWS_DIR)/$(TOP).gds
VIEWS_LEF = $(VIEWS_DIR)/$(TOP).lef
VIEWS_NETLIST = $(VIEWS_DIR)/$(TOP).v
VIEWS_NETLIST_PG = $(VIEWS_DIR)/$(TOP)_pg.v
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEWS = $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_NETLIST_PG) $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_SDC)

.PHONY: views views-build views-readback views-compare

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
# counted into every arc.
$(VIEWS_WORK)/model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_WORK)/model.sdc $(FINAL_NETLIST) $(PARASITICS_DIR)/%.spef flow/views_model.tcl flow/views_model.py
	@mkdir -p $(@D)
	VIEWS_LIBERTY="$(call views_liberty,$*)" VIEWS_NETLIST=$(FINAL_NETLIST) VIEWS_TOP=$(TOP) \
	    VIEWS_SDC=$(VIEWS_WORK)/model.sdc VIEWS_SPEF=$(PARASITICS_DIR)/$*.spef VIEWS_CORNER=$* VIEWS_OUT=$@ \
	    $(VIEWS_STA) flow/views_model.tcl > $(VIEWS_WORK)/model_$*.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(VIEWS_WORK)/model_$*.log; exit 1; }
	$(VIEWS_PYTHON) flow/views_model.py $@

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
# The sessions keep their reports in VIEWS_WORK/readback.
views-readback: CHECKS_DIR = $(VIEWS_WORK)/readback
VIEWS_READBACK = gds lef netlist netlist_pg $(addprefix liberty_,$(VIEWS_CORNERS)) \
    $(addprefix sdc_,$(VIEWS_MODES)) $(addprefix spef_,$(VIEWS_CORNERS))

views-readback:
	@$(call check_session,gds,views gds,$(VIEWS_PYTHON) checks/views_gds.py $(VIEWS_GDS) $(FINAL_DEF) $(TOP))
	@$(call check_session,lef,views lef,VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_LEF=$(VIEWS_LEF) VIEWS_DEF=$(FINAL_DEF) \
	    VIEWS_TOP=$(TOP) $(VIEWS_OPENROAD) checks/views_lef.tcl)
	@$(call check_session,netlist,views netlist,VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_NETLIST=$(VIEWS_NETLIST) \
	    VIEWS_NAME=netlist VIEWS_PORTS=63 VIEWS_TOP=$(TOP) $(VIEWS_OPENROAD) checks/views_netlist.tcl)
	@$(call check_session,netlist_pg,views netlist_pg,VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_NETLIST=$(VIEWS_NETLIST_PG) \
	    VIEWS_NAME=netlist_pg VIEWS_PORTS=67 VIEWS_SAME_AS=$(CHECKS_DIR)/netlist.rpt VIEWS_TOP=$(TOP) \
	    $(VIEWS_OPENROAD) checks/views_netlist.tcl)
	@$(foreach corner,$(VIEWS_CORNERS),$(call check_session,liberty_$(corner),views liberty $(corner),\
	    VIEWS_MODEL=$(VIEWS_DIR)/$(TOP)_$(corner).lib VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_TOP=$(TOP) \
	    VIEWS_CORNER=$(corner) VIEWS_WRAPPER=$(CHECKS_DIR)/wrapper_$(corner).v $(VIEWS_STA) checks/views_liberty.tcl);)
	@$(foreach mode,$(VIEWS_MODES),$(call check_session,sdc_$(mode),views sdc $(mode),\
	    VIEWS_LIBERTY="$(call views_liberty,slow_1p08V_125C)" VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_TOP=$(TOP) \
	    VIEWS_MODE=$(mode) VIEWS_SDC=$(VIEWS_DIR)/$(TOP)_$(mode).sdc VIEWS_SOURCE_SDC="$(views_sdc_$(mode))" \
	    VIEWS_SLACK=$(VIEWS_WORK)/$(mode).slack $(VIEWS_STA) checks/views_constraints.tcl);)
	@$(foreach corner,$(VIEWS_CORNERS),$(call check_session,spef_$(corner),views spef $(corner),\
	    VIEWS_LIBERTY="$(call views_liberty,$(corner))" VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_TOP=$(TOP) \
	    VIEWS_CORNER=$(corner) VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$(corner).spef VIEWS_BOND_PAD_NETS=63 \
	    $(VIEWS_STA) checks/views_parasitics.tcl);)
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
# The slow model against the routed chip with its parasitics, on the rx0 lane and the log port.
views-compare: CHECKS_DIR = $(VIEWS_WORK)/compare
views-compare: $(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.lib
	@rm -rf $(CHECKS_DIR)
	@$(call check_session,flat,views compare flat,VIEWS_SIDE=flat VIEWS_LIBERTY="$(call views_liberty,slow_1p08V_125C)" \
	    VIEWS_NETLIST=$(FINAL_NETLIST) VIEWS_TOP=$(TOP) VIEWS_SDC=$(FUNC_SDC) VIEWS_SPEF=$(SPEF_slow) \
	    VIEWS_RESULTS=$(CHECKS_DIR)/flat.txt $(VIEWS_STA) checks/views_compare.tcl)
	@$(call check_session,compare,views compare,VIEWS_SIDE=model \
	    VIEWS_LIBERTY=$(PLATFORM_HOME)/lib/sg13g2_stdcell_slow_1p08V_125C.lib VIEWS_MODEL=$< \
	    VIEWS_NETLIST=$(FINAL_NETLIST) VIEWS_TOP=$(TOP) VIEWS_WRAPPER=$(CHECKS_DIR)/wrapper.v \
	    VIEWS_RESULTS=$(CHECKS_DIR)/model.txt VIEWS_FLAT_RESULTS=$(CHECKS_DIR)/flat.txt \
	    $(VIEWS_STA) checks/views_compare.tcl)
	@tail -n 1 $(CHECKS_DIR)/compare.rpt | grep -q "^views compare PASS:"
