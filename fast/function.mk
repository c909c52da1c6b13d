# PATCHED SOURCES
# The 125 MHz grade is the deep-log part with a skid on the drain port: the frozen sources with
# every eco/*.patch, deep/*.patch and fast/*.patch applied, in a copy under FAST_BUILD.
FAST_BUILD ?= $(BUILD_DIR)/$(DESIGN)_fast
FAST_SOURCE_DIR = $(FAST_BUILD)/src
FAST_DESIGN = $(FAST_SOURCE_DIR)/design.json
FAST_PATCHES = $(DEEP_PATCHES) $(sort $(wildcard fast/*.patch))
FAST_SIM_DIR = $(FAST_BUILD)/sim
FAST_SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
FAST_SIGNOFF_CONFIG = signoff/collagen_fast.toml
FAST_SIGNOFF_VARS = -D fast_build=$(FAST_BUILD)

.PHONY: fast-source fast-synth fast-sim fast-sim-115 fast-bench-faults ci-fast-function

$(FAST_BUILD)/stamps/source.sha256: FORCE
	$(call content_stamp,find rtl model tb -type f | LC_ALL=C sort | xargs sha256sum && \
	    sha256sum design.json eco/function.mk deep/function.mk fast/function.mk $(FAST_PATCHES) $(BENCH_FILES))

$(FAST_DESIGN): export ECO_DESIGN_EDIT = $(eco_design_edit)
$(FAST_DESIGN): $(FAST_BUILD)/stamps/source.sha256
	rm -rf $(FAST_SOURCE_DIR) $(FAST_SOURCE_DIR).new
	mkdir -p $(FAST_SOURCE_DIR).new
	cp -r rtl model tb design.json $(FAST_SOURCE_DIR).new/
	@$(foreach patch,$(FAST_PATCHES),echo "applying $(patch)"; \
	    patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(FAST_SOURCE_DIR).new -i $(abspath $(patch)) \
	        || { echo "$(patch) does not apply"; exit 1; };)
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(FAST_SOURCE_DIR).new -i $(abspath bench/tb.patch)
	cp bench/*.svh $(FAST_SOURCE_DIR).new/tb/
	python3 -c "$$ECO_DESIGN_EDIT" $(FAST_SOURCE_DIR).new/design.json $(FAST_SOURCE_DIR)
	mv $(FAST_SOURCE_DIR).new $(FAST_SOURCE_DIR)

fast-source: $(FAST_DESIGN)

# SYNTHESIS
fast-synth: $(FAST_DESIGN)
	$(MAKE) --no-print-directory synth LOG_SRAM=$(FAST_SRAM) SYNTH_DIR=$(FAST_BUILD)/synth \
	    RING_LIBERTY=$(FAST_BUILD)/lib/sg13g2_io_ring.lib RTL_LIST=$(FAST_SOURCE_DIR)/rtl/files.f \
	    RTL_FILES="$$(sed -e 's://.*$$::' -e 's:#.*$$::' $(FAST_SOURCE_DIR)/rtl/files.f | awk -v ORS=' ' 'NF { print "$(FAST_SOURCE_DIR)/" $$1 }')"

# BENCH RUNS
# One run for each plusargs entry of the copy's design.json, at the grade's 8.0 ns with setting 1.
# fast-sim-115 runs them all at 8.696 ns, where the bench keeps setting 0 and release 2.0's
# receiver, to show the port of release 2.0.
FAST_SIM_PERIOD_NS = 8.0
FAST_SIM_115_DIR = $(FAST_BUILD)/sim_115

# $(1) runs (all if empty), $(2) clk_core period in ns, $(3) folder of the logs
fast_sim = runs=$$(python3 -c "$$ECO_SIM_RUNS" $(FAST_DESIGN) $(1)) || exit 1; \
    eval $(MAKE) --no-print-directory -C $(FAST_SOURCE_DIR) -I $(CURDIR) -f $(CURDIR)/Makefile sim \
        LOG_SRAM=$(FAST_SRAM) SIM_DIR=$(abspath $(3)) SIM_PERIOD_NS=$(2) $$runs

fast-sim fast-sim-115 fast-bench-faults: export ECO_SIM_RUNS = $(eco_sim_runs)
fast-sim-%: export ECO_SIM_RUNS = $(eco_sim_runs)
fast-sim-115-%: export ECO_SIM_RUNS = $(eco_sim_runs)

fast-sim: $(FAST_DESIGN)
	@$(call fast_sim,,$(FAST_SIM_PERIOD_NS),$(FAST_SIM_DIR))

fast-sim-115: $(FAST_DESIGN)
	@$(call fast_sim,,8.696,$(FAST_SIM_115_DIR))

fast-sim-115-%: $(FAST_DESIGN)
	@$(call fast_sim,$*,8.696,$(FAST_SIM_115_DIR))

fast-sim-%: $(FAST_DESIGN)
	@$(call fast_sim,$*,$(FAST_SIM_PERIOD_NS),$(FAST_SIM_DIR))

# DELIBERATE BAD INPUTS OF THE BENCH
# Each bad copy of out_stage must fail its run at 8.0 ns with the bench's own message, and a
# workload run that keeps setting 0 at 8.0 ns must trip the setting assertion.
FAST_BENCH_FAULTS_DIR = $(abspath $(FAST_BUILD))/bench_faults

# $(1) patch under tests/faults or empty, $(2) run, $(3) message, $(4) extra plusargs
fast_bench_expect_fail = $(call bench_expect_fail,$(FAST_SOURCE_DIR),$(FAST_BENCH_FAULTS_DIR),$(1),$(2),$(3),$(4),\
    LOG_SRAM=$(FAST_SRAM) SIM_PERIOD_NS=$(FAST_SIM_PERIOD_NS))

fast-bench-faults: $(FAST_DESIGN)
	@$(call fast_bench_expect_fail,tests/faults/fast_bench_no_stall.patch,hold-skid,held beat changed)
	@$(call fast_bench_expect_fail,tests/faults/fast_bench_stall_early.patch,hold-skid,held beat changed)
	@$(call fast_bench_expect_fail,tests/faults/fast_bench_skid_anytime.patch,latency-setting,SPI read of register 07)
	@$(call fast_bench_expect_fail,,workload,while LOG_PORT[1] was 0,+skid=0)

# CONTINUOUS INTEGRATION
ci-fast-function: $(FAST_DESIGN) $(FAST_BUILD)/lib/sg13g2_io_ring.lib
	signoff run $(FAST_SIGNOFF_CONFIG) $(FAST_SIGNOFF_VARS) --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ci_fast_function
