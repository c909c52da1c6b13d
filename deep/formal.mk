# FORMAL PROOFS OF THE DERIVATIVE
# The two-cycle bank read, the bank hand-over of the log FIFO and the reset windows of the
# registers that out_stage reads, on the derivative's patched sources. The sources and proof
# files are copied into a folder of their own beside the standard proofs' runs, since the
# proof files name the RTL by relative paths.
DEEP_SOURCE_DIR ?= $(BUILD_DIR)/collagen_deep/src
DEEP_FORMAL_DIR = $(FORMAL_DIR)/deep
DEEP_FORMAL_RUNS := log_read:prove log_read:cover log_fifo_deep:prove log_fifo_deep:cover \
    reset_quiet_deep:prove
DEEP_FORMAL_RTL := rtl/lib/sram_1024x64.sv rtl/log_writer.sv rtl/log_bank.sv rtl/log_drain.sv \
    rtl/seq_decode.sv rtl/site_reduce.sv
DEEP_FORMAL_FILES := formal/log_read.sby formal/log_read_props.sv formal/log_fifo_deep.sby \
    formal/log_fifo_deep_props.sv formal/macro_model_1024.sv \
    formal/reset_quiet_deep.sby formal/reset_quiet_deep_props.sv

# $(1) folder that receives rtl/ and formal/
deep_formal_copy = for file in $(DEEP_FORMAL_RTL); do \
        test -f $(DEEP_SOURCE_DIR)/$$file || { echo "$(DEEP_SOURCE_DIR)/$$file is missing: make the derivative's sources first"; exit 1; }; \
    done; \
    rm -rf $(1); \
    mkdir -p $(1)/rtl/lib $(1)/formal; \
    for file in $(DEEP_FORMAL_RTL); do cp $(DEEP_SOURCE_DIR)/$$file $(1)/$$file; done; \
    cp $(DEEP_FORMAL_FILES) $(1)/formal/

deep-formal:
	@$(call deep_formal_copy,$(DEEP_FORMAL_DIR)/source)
	cd $(DEEP_FORMAL_DIR)/source/formal && for run in $(DEEP_FORMAL_RUNS); do \
	    proof=$${run%:*}; task=$${run#*:}; \
	    sby -f -d $(DEEP_FORMAL_DIR)/$${proof}_$${task} $$proof.sby $$task || exit 1; \
	done

# DELIBERATE BAD INPUTS
# Each bad input is a patch on a copy of the sources or a task of a proof, and must end in a
# counterexample; an error or a pass fails the target.
# $(1) patch under tests/faults, $(2) proofs that must fail with it
deep_formal_expect_fail = name=$(basename $(notdir $(1))); source=$(DEEP_FORMAL_DIR)/faults/$$name; \
    $(call deep_formal_copy,$$source); \
    patch -s -d $$source -p1 --fuzz=0 < $(1) || { echo "$(1) does not apply"; exit 1; }; \
    for proof in $(2); do \
        log=$(DEEP_FORMAL_DIR)/faults/$${name}_$$proof.out; \
        if (cd $$source/formal && sby -f -d $(DEEP_FORMAL_DIR)/faults/$${name}_$$proof $$proof.sby prove) > $$log 2>&1; then \
            cat $$log; echo "$$proof passed its deliberate bad input $$name"; exit 1; \
        fi; \
        if ! grep -q "DONE (FAIL" $$log || ! grep -q "failed assertion" $$log; then \
            cat $$log; echo "$$proof ended its bad input $$name without a counterexample"; exit 1; \
        fi; \
        grep -e "failed assertion" $$log | head -n 1; echo "$$proof fails on its deliberate bad input $$name, as it should"; \
    done

# $(1) proof, $(2) task with the bad input, run on the unpatched copy
deep_formal_expect_task_fail = log=$(DEEP_FORMAL_DIR)/faults/$(1)_$(2).out; \
    if (cd $(DEEP_FORMAL_DIR)/faults/source/formal && sby -f -d $(DEEP_FORMAL_DIR)/faults/$(1)_$(2) $(1).sby $(2)) > $$log 2>&1; then \
        cat $$log; echo "$(1) passed its deliberate bad input $(2)"; exit 1; \
    fi; \
    if ! grep -q "DONE (FAIL" $$log || ! grep -q "failed assertion" $$log; then \
        cat $$log; echo "$(1) ended its bad input $(2) without a counterexample"; exit 1; \
    fi; \
    grep -e "failed assertion" $$log | head -n 1; echo "$(1) fails on its deliberate bad input $(2), as it should"

deep-formal-faults:
	rm -rf $(DEEP_FORMAL_DIR)/faults
	mkdir -p $(DEEP_FORMAL_DIR)/faults
	@$(call deep_formal_expect_fail,tests/faults/log_read_broken.patch,log_read log_fifo_deep)
	@$(call deep_formal_expect_fail,tests/faults/log_bank_early.patch,log_read log_fifo_deep)
	@$(call deep_formal_copy,$(DEEP_FORMAL_DIR)/faults/source)
	@$(call deep_formal_expect_task_fail,reset_quiet_deep,record)
	@$(call deep_formal_expect_task_fail,reset_quiet_deep,flags)

.PHONY: deep-formal deep-formal-faults
