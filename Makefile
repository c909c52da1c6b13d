DESIGN := collagen
TOP := collagen_chip
ALIGN_DEPTH ?= 80
THREADS ?= 4

# The log's SRAM macro. The deep-log part names its own.
export LOG_SRAM ?= RM_IHPSG13_1P_512x64_c2_bm_bist

BUILD_DIR := build
DESIGN_DIR := $(BUILD_DIR)/$(DESIGN)

# SOURCES
RTL_LIST := rtl/files.f
RTL_FILES := $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(RTL_LIST) 2>/dev/null)
SYNTH_PARAMETERS := ALIGN_DEPTH=$(ALIGN_DEPTH)

# SYNTHESIS
SYNTH_DIR := $(DESIGN_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/collagen_func.sdc

# LAYOUT
# The layout stages append their targets to LAYOUT and write the netlist after global
# placement to PLACED_NETLIST.
LAYOUT :=
FLOW_SDC := constraints/collagen_flow.sdc
PLACED_NETLIST := $(DESIGN_DIR)/place/$(TOP).v

# EQUIVALENCE
EQ_NETLIST ?= $(PLACED_NETLIST)
EQ_DIR := $(DESIGN_DIR)/eq

# SIGN-OFF
SIGNOFF_CONFIG := signoff/collagen.toml
SIGNOFF_DIR := $(BUILD_DIR)/signoff
SIGNOFF_JOBS ?= 5
SIGNOFF_ARGS ?=

include tools/tools.mk
include tools/sim.mk
include flow/layout.mk
include checks/checks.mk
include checks/fill.mk
include checks/reports.mk
include flow/views.mk
include checks/scan_reach.mk
include checks/ir_burst.mk
include eco/function.mk
include deep/function.mk
include deep/layout.mk
include deep/checks.mk
include deep/formal.mk
include deep/verify.mk
include fast/function.mk
include fast/formal.mk
include fast/layout.mk
include fast/checks.mk

.PHONY: synth eq layout formal ci ci-function ci-functions ci-early ci-deep ci-standard ci-fast-all signoff signoff-base signoff-deep \
    signoff-phases signoff-layouts signoff-earlier-checks signoff-base-run signoff-base-checks \
    signoff-deep-run signoff-deep-checks standard-layout

synth: $(SYNTH_NETLIST)

eq: $(EQ_DIR)/passed

layout: $(LAYOUT)

# SIGN-OFF
# The whole sign-off run on the layout rebuilt to GDS, then the project's own checks, which read
# the parasitics that the run leaves, and their deliberate bad inputs. The pad order is rebuilt
# first, since the run compares the committed copy with it. The checks run even where
# the sign-off run fails. SIGNOFF_ARGS=--record renews runs/signoff.csv, which is then committed.
# The standard part, the deep-log part and its 125 MHz grade are each built from their own
# sources to GDS and signed off under their own configurations, with every own check, its bad
# inputs and its proofs.
#
# MEMORY AND SCHEDULE
# A sign-off run peaks in its DRC decks. Summed over each run's process tree, run 48 measured
# 18.6 GiB for the standard part and 22.5 GiB for the deep-log part, and run 54 24.9 GiB for the
# grade. Run 59 put the standard part and the grade side by side, and the machine peaked at
# 43.2 GiB of its 47. The grade therefore runs beside own checks alone, which took at most
# 6.4 GiB in run 48. The kit's largest DRC deck runs on one core for 80 minutes or more, so each
# phase takes about two hours. make signoff logs the memory every 5 s to $(SIGNOFF_MEMORY_LOG).
SIGNOFF_MEMORY_LOG = $(SIGNOFF_DIR)/memory.log

signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@$(CHECK_PYTHON) flow/memory_log.py --log $(SIGNOFF_MEMORY_LOG) --interval 5 & logger=$$!; \
	start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k signoff-phases || status=1; \
	kill $$logger; wait $$logger || status=1; \
	grep '^# ' $(SIGNOFF_MEMORY_LOG) | tail -n +2; \
	echo "signoff: $$(( ($$(date +%s) - start) / 60 )) minutes, exit status $$status"; \
	exit $$status

# Each line is one phase, and a phase ends before the next starts.
signoff-phases:
	status=0; \
	$(MAKE) --no-print-directory -k -j 3 signoff-layouts || status=1; \
	$(MAKE) --no-print-directory -k -j 2 signoff-base-run signoff-deep-run || status=1; \
	$(MAKE) --no-print-directory -k -j 2 signoff-fast-run signoff-earlier-checks || status=1; \
	$(MAKE) --no-print-directory -k signoff-fast-checks || status=1; \
	exit $$status

signoff-layouts: standard-layout deep-layout fast-layout

standard-layout:
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory pad-order

signoff-earlier-checks:
	status=0; \
	$(MAKE) --no-print-directory -k signoff-base-checks || status=1; \
	$(MAKE) --no-print-directory -k signoff-deep-checks || status=1; \
	exit $$status

signoff-base:
	status=0; \
	$(MAKE) --no-print-directory signoff-base-run || status=1; \
	$(MAKE) --no-print-directory signoff-base-checks || status=1; \
	exit $$status

signoff-base-run: eco-source
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(DESIGN)

signoff-base-checks:
	status=0; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	$(MAKE) --no-print-directory -k checks-faults || status=1; \
	$(MAKE) --no-print-directory -k eco-sim conformance-faults formal formal-faults || status=1; \
	exit $$status

signoff-deep:
	status=0; \
	$(MAKE) --no-print-directory signoff-deep-run || status=1; \
	$(MAKE) --no-print-directory signoff-deep-checks || status=1; \
	exit $$status

signoff-deep-run: deep-layout
	status=0; \
	$(MAKE) --no-print-directory pad-order $(DEEP_CHECK_ARGS) || status=1; \
	signoff run $(DEEP_SIGNOFF_CONFIG) $(DEEP_SIGNOFF_VARS) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(DESIGN)_deep || status=1; \
	exit $$status

signoff-deep-checks:
	status=0; \
	$(MAKE) --no-print-directory deep-checks || status=1; \
	$(MAKE) --no-print-directory -k deep-checks-faults || status=1; \
	$(MAKE) --no-print-directory -k check-ir-burst check-ir-burst-fault deep-scan-reach deep-scan-reach-fault $(DEEP_CHECK_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k deep-formal deep-formal-faults site-off-formal site-off-formal-faults || status=1; \
	exit $$status

# FORMAL
# The bank hand-over of the log FIFO (k-induction at a reduced depth), and the proofs that
# mutants 4 and 17 of the sign-off mutant run are equivalent to the RTL. The mutants are copies
# of the RTL made here, and each copy is checked to hold its change, since an unchanged copy
# would pass for nothing.
FORMAL_DIR = $(abspath $(BUILD_DIR))/formal
FORMAL_MUTANTS = $(FORMAL_DIR)/mutants
FORMAL_RUNS := log_fifo:prove seq_overflow:prove seq_overflow:cover seq_lane:prove seq_lane:cover \
    seq_overflow_core:prove div_reset:prove reset_quiet:prove

# $(1) mutant, $(2) text that the change leaves in exactly one line
formal_mutated = test "$$(grep -c -F "$(2)" $(1))" = 1 || { echo "$(1) does not hold its change: $(2)"; exit 1; }

formal-mutants:
	mkdir -p $(FORMAL_MUTANTS)
	sed -e 's/^module lane_step\b/module lane_step_mutant/' \
	    -e "s/(seq_overflowed & ~clear_seq_overflow)/(1'b0 \& ~clear_seq_overflow)/" \
	    rtl/lane_step.sv > $(FORMAL_MUTANTS)/lane_step_mutant.sv
	@$(call formal_mutated,$(FORMAL_MUTANTS)/lane_step_mutant.sv,(1'b0 & ~clear_seq_overflow))
	sed -e 's/^module reset_sync\b/module reset_sync_mutant/' -e "/stage1 <= 1'b[01];/d" \
	    -e "s/^\( *\)logic stage2;/&\n\n\1always_ff @(posedge clk) stage1 <= 1'b1;/" \
	    rtl/lib/reset_sync.sv > $(FORMAL_MUTANTS)/reset_sync_mutant.sv
	@$(call formal_mutated,$(FORMAL_MUTANTS)/reset_sync_mutant.sv,stage1 <=)
	@$(call formal_mutated,$(FORMAL_MUTANTS)/reset_sync_mutant.sv,always_ff @(posedge clk) stage1 <= 1'b1;)
	sed -e 's/^module out_stage\b/module out_stage_mutant/' \
	    -e 's/^\( *\)reset_sync u_div_reset\b/\1reset_sync_mutant u_div_reset/' \
	    rtl/out_stage.sv > $(FORMAL_MUTANTS)/out_stage_mutant.sv
	@$(call formal_mutated,$(FORMAL_MUTANTS)/out_stage_mutant.sv,reset_sync_mutant u_div_reset)

formal: formal-mutants
	cd formal && for run in $(FORMAL_RUNS); do \
	    proof=$${run%:*}; task=$${run#*:}; \
	    FORMAL_MUTANTS=$(FORMAL_MUTANTS) sby -f -d $(FORMAL_DIR)/$${proof}_$${task} $$proof.sby $$task || exit 1; \
	done

# DELIBERATE BAD INPUTS OF THE PROOFS
# Each must end in a counterexample, and an error or a pass fails the target. The log FIFO proof
# runs on a copy of its sources in which the drain may read the bank that the writer is using.
# $(1) folder of the .sby file, $(2) proof, $(3) task with the bad input
formal_expect_fail = log=$(FORMAL_DIR)/faults/$(2)_$(3).out; \
    if (cd $(1) && FORMAL_MUTANTS=$(FORMAL_MUTANTS) sby -f -d $(FORMAL_DIR)/faults/$(2)_$(3) $(2).sby $(3)) > $$log 2>&1; then \
        cat $$log; echo "$(2) passed its deliberate bad input $(3)"; exit 1; \
    fi; \
    if ! grep -q "DONE (FAIL" $$log || ! grep -q "failed assertion" $$log; then \
        cat $$log; echo "$(2) ended its bad input $(3) without a counterexample"; exit 1; \
    fi; \
    grep -e "failed assertion" $$log | head -n 1; echo "$(2) fails on its deliberate bad input $(3), as it should"

FORMAL_BROKEN_FIFO = $(FORMAL_DIR)/faults/log_fifo_source

formal-faults: formal-mutants
	rm -rf $(FORMAL_DIR)/faults
	mkdir -p $(FORMAL_BROKEN_FIFO)/rtl/lib $(FORMAL_BROKEN_FIFO)/formal
	cp rtl/log_writer.sv rtl/log_bank.sv rtl/log_drain.sv $(FORMAL_BROKEN_FIFO)/rtl/
	cp rtl/lib/sram_512x64.sv $(FORMAL_BROKEN_FIFO)/rtl/lib/
	cp formal/log_fifo.sby formal/log_fifo_props.sv formal/macro_model.sv $(FORMAL_BROKEN_FIFO)/formal/
	patch -s -d $(FORMAL_BROKEN_FIFO) -p1 < tests/faults/log_fifo_broken.patch
	@$(call formal_expect_fail,$(FORMAL_BROKEN_FIFO)/formal,log_fifo,prove)
	@$(call formal_expect_fail,formal,seq_overflow,fault)
	@$(call formal_expect_fail,formal,seq_lane,fault)
	@$(call formal_expect_fail,formal,seq_overflow_core,fault)
	@$(call formal_expect_fail,formal,div_reset,fault)
	@$(call formal_expect_fail,formal,reset_quiet,record)
	@$(call formal_expect_fail,formal,reset_quiet,flags)

.PHONY: formal-mutants formal-faults

# The deep-log part's proofs read its patched sources.
deep-formal deep-formal-faults: deep-source

# The LOG_SITE_OFF cycle proof reads release 1.2's and the deep-log part's patched sources.
site-off-formal site-off-formal-faults: eco-source deep-source

# CONTINUOUS INTEGRATION
# The function checks, the bench runs in the simulator (which alone evaluates the RTL's
# assertions), the proofs and their bad inputs, the flow through placement with its own checks,
# equivalence of the placed netlist, the early sign-off run on the placed design and the
# floorplan targets.
# A step of our own that fails passes CI only while signoff/pending lists it by its name.
ci-function: eco-source $(RING_LIBERTY)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ci_function

ci-early: place eco-source $(RING_LIBERTY)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ci_early

ci-eq: place
	@$(MAKE) --no-print-directory eq || { grep -q '^eq ' signoff/pending \
	    && echo "ci-eq: failed, and listed in signoff/pending: $$(grep '^eq ' signoff/pending)"; }

# The function checks of the three parts run side by side.
ci-functions:
	$(MAKE) --no-print-directory -j 3 ci-function ci-deep-function ci-fast-function SIGNOFF_JOBS=5

# The deep-log part's bench in the simulator, its proofs, its flow through placement with
# equivalence of the placed netlist, the early sign-off run and the floorplan checks.
ci-deep: deep-sim deep-formal deep-formal-faults site-off-formal site-off-formal-faults deep-place
	$(MAKE) --no-print-directory eq $(DEEP_LAYOUT_ARGS)
	signoff run $(DEEP_SIGNOFF_CONFIG) $(DEEP_SIGNOFF_VARS) --early $(DEEP_BUILD)/place/$(TOP).def \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ci_deep_early
	$(MAKE) --no-print-directory deep-checks-ci

# The standard part, the deep-log part and the grade then run side by side, on the patched
# copies that the function checks have made.
ci: ci-functions
	$(MAKE) --no-print-directory -k -j 3 ci-standard ci-deep ci-fast-all
	@echo "ci: every step passed or is listed in signoff/pending"

ci-standard: eco-sim conformance-faults formal formal-faults place ci-eq ci-early
	$(MAKE) --no-print-directory checks-ci
	$(MAKE) --no-print-directory checks-faults-ci

ci-fast-all: fast-sim fast-sim-115 fast-bench-faults fast-formal fast-formal-faults ci-fast
