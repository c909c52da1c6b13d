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
FILL_LEF ?= $(addprefix $(FILL_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef $(LOG_SRAM).lef \
    sg13g2_io.lef bondpad_70x70.lef)
FILL_LIBERTY ?= $(FILL_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(FILL_PLATFORM)/lib/$(LOG_SRAM)_slow_1p08V_125C.lib \
    $(RING_LIBERTY) tests/bondpad_70x70.lib

# FAST CORNER
# FILL_CORNERS="slow fast" times the fill at fast as well, from the same shapes. The fast
# sessions write their reports under the prefix fill_fast.
FILL_CORNERS ?= slow
FILL_REFERENCE_SPEF_fast ?= $(SPEF_fast)
FILL_SPEF_fast ?= $(FILL_DIR)/fast_1p32V_m40C.spef
FILL_LIBERTY_fast ?= $(FILL_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $(FILL_PLATFORM)/lib/$(LOG_SRAM)_fast_1p32V_m55C.lib \
    $(RING_LIBERTY) tests/bondpad_70x70.lib

fill_prefix = $(if $(filter slow,$(1)),fill,fill_$(1))
fill_reference = $(if $(filter slow,$(1)),$(FILL_REFERENCE_SPEF),$(FILL_REFERENCE_SPEF_$(1)))
fill_spef = $(if $(filter slow,$(1)),$(FILL_SPEF),$(FILL_SPEF_$(1)))
fill_liberty = $(if $(filter slow,$(1)),$(FILL_LIBERTY),$(FILL_LIBERTY_$(1)))
fill_spef_signoff = $(call fill_reference,$(1))
fill_spef_fill = $(call fill_spef,$(1))
FILL_REPORTS = $(foreach corner,$(FILL_CORNERS),$(call fill_prefix,$(corner))_compare)

# $(1) timing script, $(2) signoff or fill, $(3) corner
fill_session = CHECK_CORNER=$(3) CHECK_MODE=func CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(call fill_spef_$(2),$(3)) \
    CHECK_SDC="$(FILL_SDC)" CHECK_SDF= CHECK_LIBERTY="$(call fill_liberty,$(3))" $(CHECK_STA) -no_init -no_splash -exit checks/$(1).tcl

# $(1) corner
fill_corner = $(call check_session,$(call fill_prefix,$(1))_extract,fill_extract,FILL_LEF="$(FILL_LEF)" FILL_DEF=$(FILL_DEF) \
        FILL_SHAPES=$(FILL_DIR)/fill_shapes.txt FILL_RULES=$(FILL_RULES) FILL_SPEF=$(call fill_spef,$(1)) \
        FILL_REFERENCE_SPEF=$(call fill_reference,$(1)) \
        $(CHECK_OPENROAD) -no_init -no_splash -threads 1 -exit checks/fill_parasitics.tcl); \
    $(foreach side,signoff fill,$(call check_session,$(call fill_prefix,$(1))_paths_$(side),fill_paths $(1),\
        $(call fill_session,fill_paths,$(side),$(1))); \
        $(foreach check,clock_tree lane_spread output_skew,\
            $(call check_session,$(call fill_prefix,$(1))_$(check)_$(side),$(check) $(1),$(call fill_session,$(check),$(side),$(1)));)) \
    $(call check_session,$(call fill_prefix,$(1))_compare,fill_timing$(if $(filter slow,$(1)),, $(1)),$(CHECK_PYTHON) checks/fill_compare.py \
        $(call fill_reference,$(1)) $(call fill_spef,$(1)) $(CHECKS_DIR) --corner $(1) --prefix $(call fill_prefix,$(1)))

# Old shapes and parasitics are removed first, so that a step that stops early leaves nothing
# for the next one to time.
fill-timing:
	@mkdir -p $(FILL_DIR)
	@rm -f $(CHECKS_DIR)/fill_*.rpt $(CHECKS_DIR)/fill_*paths_*.txt $(FILL_DIR)/fill_shapes.txt \
	    $(foreach corner,$(FILL_CORNERS),$(call fill_spef,$(corner)))
	@$(call check_session,fill_shapes,fill_shapes,$(CHECK_PYTHON) checks/fill_shapes.py $(FILL_GDS) $(FILL_DIR)/fill_shapes.txt)
	@$(foreach corner,$(FILL_CORNERS),$(call fill_corner,$(corner));)
	@$(call check_verdict,fill_timing,$(FILL_REPORTS))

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
