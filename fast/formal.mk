# FORMAL PROOFS OF THE 125 MHZ GRADE
# The proof files name the RTL by relative paths, so the grade's sources are copied with them into
# a folder of their own. Release 2.0's out_stage goes beside them renamed out_stage_release,
# because both modules are read into one design.
FAST_FORMAL_DIR = $(FORMAL_DIR)/fast
FAST_FORMAL_RUNS := skid_equiv:prove skid_equiv:cover skid_no_loss:prove skid_no_loss:cover \
    skid_case:prove skid_case:cover
FAST_FORMAL_RTL := rtl/out_stage.sv rtl/lib/clock_mux.sv rtl/lib/clock_delay.sv rtl/lib/reset_sync.sv
FAST_FORMAL_FILES := formal/cell_model.sv formal/skid_equiv.sby formal/skid_equiv_props.sv \
    formal/skid_no_loss.sby formal/skid_no_loss_props.sv formal/skid_case.sby formal/skid_case_props.sv

fast-formal fast-formal-faults: fast-source deep-source

# $(1) folder that receives rtl/ and formal/
fast_formal_copy = for file in $(FAST_FORMAL_RTL); do \
        test -f $(FAST_SOURCE_DIR)/$$file || { echo "$(FAST_SOURCE_DIR)/$$file is missing: make the grade's sources first"; exit 1; }; \
    done; \
    test -f $(DEEP_SOURCE_DIR)/rtl/out_stage.sv || { echo "$(DEEP_SOURCE_DIR)/rtl/out_stage.sv is missing: make the deep-log part's sources first"; exit 1; }; \
    rm -rf $(1); \
    mkdir -p $(1)/rtl/lib $(1)/formal; \
    for file in $(FAST_FORMAL_RTL); do cp $(FAST_SOURCE_DIR)/$$file $(1)/$$file; done; \
    sed -e 's/^module out_stage\b/module out_stage_release/' $(DEEP_SOURCE_DIR)/rtl/out_stage.sv > $(1)/rtl/out_stage_release.sv; \
    test "$$(grep -c '^module out_stage_release\b' $(1)/rtl/out_stage_release.sv)" = 1 \
        || { echo "$(1)/rtl/out_stage_release.sv does not hold the renamed module"; exit 1; }; \
    ! grep -q port_skid $(1)/rtl/out_stage_release.sv \
        || { echo "$(DEEP_SOURCE_DIR)/rtl/out_stage.sv has the skid: not release 2.0's out_stage"; exit 1; }; \
    cp $(FAST_FORMAL_FILES) $(1)/formal/

fast-formal:
	@$(call fast_formal_copy,$(FAST_FORMAL_DIR)/source)
	cd $(FAST_FORMAL_DIR)/source/formal && for run in $(FAST_FORMAL_RUNS); do \
	    proof=$${run%:*}; task=$${run#*:}; \
	    sby -f -d $(FAST_FORMAL_DIR)/$${proof}_$${task} $$proof.sby $$task || exit 1; \
	done

# DELIBERATE BAD INPUTS
# Each bad input is a patch on a copy of the sources or a task of a proof, and must end in a
# counterexample; an error or a pass fails the target.
# $(1) patch under tests/faults, $(2) proofs that must fail with it
fast_formal_expect_fail = name=$(basename $(notdir $(1))); source=$(FAST_FORMAL_DIR)/faults/$$name; \
    $(call fast_formal_copy,$$source); \
    patch -s -d $$source -p1 --fuzz=0 < $(1) || { echo "$(1) does not apply"; exit 1; }; \
    for proof in $(2); do \
        log=$(FAST_FORMAL_DIR)/faults/$${name}_$$proof.out; \
        if (cd $$source/formal && sby -f -d $(FAST_FORMAL_DIR)/faults/$${name}_$$proof $$proof.sby prove) > $$log 2>&1; then \
            cat $$log; echo "$$proof passed its deliberate bad input $$name"; exit 1; \
        fi; \
        if ! grep -q "DONE (FAIL" $$log || ! grep -q "failed assertion" $$log; then \
            cat $$log; echo "$$proof ended its bad input $$name without a counterexample"; exit 1; \
        fi; \
        grep -e "failed assertion" $$log | head -n 1; echo "$$proof fails on its deliberate bad input $$name, as it should"; \
    done

# $(1) proof, $(2) task with the bad input, run on the unpatched copy
fast_formal_expect_task_fail = log=$(FAST_FORMAL_DIR)/faults/$(1)_$(2).out; \
    if (cd $(FAST_FORMAL_DIR)/faults/source/formal && sby -f -d $(FAST_FORMAL_DIR)/faults/$(1)_$(2) $(1).sby $(2)) > $$log 2>&1; then \
        cat $$log; echo "$(1) passed its deliberate bad input $(2)"; exit 1; \
    fi; \
    if ! grep -q "DONE (FAIL" $$log || ! grep -q "failed assertion" $$log; then \
        cat $$log; echo "$(1) ended its bad input $(2) without a counterexample"; exit 1; \
    fi; \
    grep -e "failed assertion" $$log | head -n 1; echo "$(1) fails on its deliberate bad input $(2), as it should"

fast-formal-faults:
	rm -rf $(FAST_FORMAL_DIR)/faults
	mkdir -p $(FAST_FORMAL_DIR)/faults
	@$(call fast_formal_expect_fail,tests/faults/skid_reset_one.patch,skid_equiv)
	@$(call fast_formal_expect_fail,tests/faults/skid_stall_always.patch,skid_equiv)
	@$(call fast_formal_expect_fail,tests/faults/skid_change_unheld.patch,skid_no_loss)
	@$(call fast_formal_expect_fail,tests/faults/skid_direct_gate.patch,skid_case)
	@$(call fast_formal_copy,$(FAST_FORMAL_DIR)/faults/source)
	@$(call fast_formal_expect_task_fail,skid_no_loss,early)

.PHONY: fast-formal fast-formal-faults
