# LOG_SITE_OFF CYCLE
# The log decision of the step at P3 against a LOG_SITE_OFF write, proved on release 1.2's sources
# and on the derivative's. csr and log_writer are copied with the proof files into a folder of
# their own for each part, since the proof files name the RTL by relative paths.
ECO_SOURCE_DIR ?= $(BUILD_DIR)/collagen_eco/src
DEEP_SOURCE_DIR ?= $(BUILD_DIR)/collagen_deep/src
SITE_OFF_FORMAL_DIR = $(FORMAL_DIR)/site_off
SITE_OFF_RTL := rtl/csr.sv rtl/log_writer.sv
SITE_OFF_FILES := formal/site_off_cycle.sby formal/site_off_cycle_props.sv

# $(1) source folder, $(2) folder that receives rtl/ and formal/
site_off_copy = for file in $(SITE_OFF_RTL); do \
        test -f $(1)/$$file || { echo "$(1)/$$file is missing: make the patched sources first"; exit 1; }; \
    done; \
    rm -rf $(2); \
    mkdir -p $(2)/rtl $(2)/formal; \
    for file in $(SITE_OFF_RTL); do cp $(1)/$$file $(2)/$$file; done; \
    cp $(SITE_OFF_FILES) $(2)/formal/

# $(1) source folder, $(2) part (the proof's task)
site_off_prove = $(call site_off_copy,$(1),$(SITE_OFF_FORMAL_DIR)/$(2)_source); \
    cd $(SITE_OFF_FORMAL_DIR)/$(2)_source/formal && sby -f -d $(SITE_OFF_FORMAL_DIR)/$(2) site_off_cycle.sby $(2)

site-off-formal:
	@$(call site_off_prove,$(ECO_SOURCE_DIR),standard)
	@$(call site_off_prove,$(DEEP_SOURCE_DIR),deep)
	cd $(SITE_OFF_FORMAL_DIR)/standard_source/formal && sby -f -d $(SITE_OFF_FORMAL_DIR)/cover site_off_cycle.sby cover

# DELIBERATE BAD INPUTS
# A copy of each part's sources made one core cycle late must end in a counterexample; an error or
# a pass fails the target.
# $(1) source folder, $(2) part (the proof's task), $(3) patch under tests/faults
site_off_expect_fail = name=$(basename $(notdir $(3))); source=$(SITE_OFF_FORMAL_DIR)/faults/$$name; \
    log=$(SITE_OFF_FORMAL_DIR)/faults/$$name.out; \
    $(call site_off_copy,$(1),$$source); \
    patch -s -d $$source -p1 --fuzz=0 < $(3) || { echo "$(3) does not apply to $(1)"; exit 1; }; \
    if (cd $$source/formal && sby -f -d $(SITE_OFF_FORMAL_DIR)/faults/$$name.run site_off_cycle.sby $(2)) > $$log 2>&1; then \
        cat $$log; echo "site_off_cycle passed its deliberate bad input $$name"; exit 1; \
    fi; \
    if ! grep -q "DONE (FAIL" $$log || ! grep -q "failed assertion" $$log; then \
        cat $$log; echo "site_off_cycle ended its bad input $$name without a counterexample"; exit 1; \
    fi; \
    grep -e "failed assertion" $$log | head -n 1; echo "site_off_cycle fails on its deliberate bad input $$name, as it should"

site-off-formal-faults:
	rm -rf $(SITE_OFF_FORMAL_DIR)/faults
	mkdir -p $(SITE_OFF_FORMAL_DIR)/faults
	@$(call site_off_expect_fail,$(ECO_SOURCE_DIR),standard,tests/faults/site_off_late.patch)
	@$(call site_off_expect_fail,$(DEEP_SOURCE_DIR),deep,tests/faults/site_off_late_deep.patch)

.PHONY: site-off-formal site-off-formal-faults
