# FILL TIMING
# The metal fill is drawn in the GDS alone, so sign-off's extraction never sees it. The fill is
# read back from the GDS, put into the routed design as a grounded net, extracted at slow with
# sign-off's rules, and timed beside sign-off's own parasitics with the same scripts.
FILL_DIR ?= $(CHECKS_DIR)/fill
FILL_GDS ?= $(FINAL_GDS)
FILL_DEF ?= $(ROUTED_DEF)
FILL_SDC ?= $(FUNC_SDC)
FILL_REFERENCE_SPEF ?= $(SPEF_slow)
FILL_SPEF ?= $(FILL_DIR)/slow_1p08V_125C.spef
FILL_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# views that sign-off reads
FILL_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FILL_LEF ?= $(addprefix $(FILL_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    sg13g2_io.lef bondpad_70x70.lef)
FILL_LIBERTY ?= $(FILL_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(FILL_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_dummy.lib tests/bondpad_70x70.lib

fill_spef_signoff = $(FILL_REFERENCE_SPEF)
fill_spef_fill = $(FILL_SPEF)

# $(1) timing script, $(2) signoff or fill
fill_session = CHECK_CORNER=slow CHECK_MODE=func CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(fill_spef_$(2)) \
    CHECK_SDC="$(FILL_SDC)" CHECK_SDF= CHECK_LIBERTY="$(FILL_LIBERTY)" $(CHECK_STA) -no_init -no_splash -exit checks/$(1).tcl

# Old shapes and parasitics are removed first, so that a step that stops early leaves nothing
# for the next one to time.
fill-timing:
	@mkdir -p $(FILL_DIR)
	@rm -f $(CHECKS_DIR)/fill_*.rpt $(CHECKS_DIR)/fill_paths_*.txt $(FILL_DIR)/fill_shapes.txt $(FILL_SPEF)
	@$(call check_session,fill_shapes,fill_shapes,$(CHECK_PYTHON) checks/fill_shapes.py $(FILL_GDS) $(FILL_DIR)/fill_shapes.txt)
	@$(call check_session,fill_extract,fill_extract,FILL_LEF="$(FILL_LEF)" FILL_DEF=$(FILL_DEF) \
	    FILL_SHAPES=$(FILL_DIR)/fill_shapes.txt FILL_RULES=$(FILL_RULES) FILL_SPEF=$(FILL_SPEF) \
	    FILL_REFERENCE_SPEF=$(FILL_REFERENCE_SPEF) \
	    $(CHECK_OPENROAD) -no_init -no_splash -threads 1 -exit checks/fill_parasitics.tcl)
	@$(foreach side,signoff fill,$(call check_session,fill_paths_$(side),fill_paths slow,$(call fill_session,fill_paths,$(side))); \
	    $(foreach check,clock_tree lane_spread output_skew,\
	        $(call check_session,fill_$(check)_$(side),$(check) slow,$(call fill_session,$(check),$(side)));))
	@$(call check_session,fill_compare,fill_timing,$(CHECK_PYTHON) checks/fill_compare.py \
	    $(FILL_REFERENCE_SPEF) $(FILL_SPEF) $(CHECKS_DIR))
	@$(call check_verdict,fill_timing,fill_compare)

# The release GDS with its metal fill taken out must fail, since the fill then adds nothing.
FILL_CASE = $(CHECKS_DIR)/faults/fill_none.gds

$(FILL_CASE): $(FINAL_GDS)
	@mkdir -p $(@D)
	@$(CHECK_PYTHON) checks/fill_shapes.py $(FINAL_GDS) --without-fill $@

fill-timing-fault: $(FILL_CASE)
	@$(call expect_miss,fill-timing,FILL_GDS=$(FILL_CASE),no capacitance added by the fill)

# The own checks after sign-off call each by its check- name.
check-fill-timing: fill-timing

.PHONY: fill-timing fill-timing-fault check-fill-timing
