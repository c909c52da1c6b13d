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

.PHONY: fast-source fast-synth fast-sim ci-fast-function

$(FAST_BUILD)/stamps/source.sha256: FORCE
	$(call content_stamp,find rtl model tb -type f | LC_ALL=C sort | xargs sha256sum && \
	    sha256sum design.json eco/function.mk deep/function.mk fast/function.mk $(FAST_PATCHES))

$(FAST_DESIGN): export ECO_DESIGN_EDIT = $(eco_design_edit)
$(FAST_DESIGN): $(FAST_BUILD)/stamps/source.sha256
	rm -rf $(FAST_SOURCE_DIR) $(FAST_SOURCE_DIR).new
	mkdir -p $(FAST_SOURCE_DIR).new
	cp -r rtl model tb design.json $(FAST_SOURCE_DIR).new/
	@$(foreach patch,$(FAST_PATCHES),echo "applying $(patch)"; \
	    patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(FAST_SOURCE_DIR).new -i $(abspath $(patch)) \
	        || { echo "$(patch) does not apply"; exit 1; };)
	python3 -c "$$ECO_DESIGN_EDIT" $(FAST_SOURCE_DIR).new/design.json $(FAST_SOURCE_DIR)
	mv $(FAST_SOURCE_DIR).new $(FAST_SOURCE_DIR)

fast-source: $(FAST_DESIGN)

# SYNTHESIS
fast-synth: $(FAST_DESIGN)
	$(MAKE) --no-print-directory synth LOG_SRAM=$(FAST_SRAM) SYNTH_DIR=$(FAST_BUILD)/synth \
	    RING_LIBERTY=$(FAST_BUILD)/lib/sg13g2_io_ring.lib RTL_LIST=$(FAST_SOURCE_DIR)/rtl/files.f \
	    RTL_FILES="$$(sed -e 's://.*$$::' -e 's:#.*$$::' $(FAST_SOURCE_DIR)/rtl/files.f | awk -v ORS=' ' 'NF { print "$(FAST_SOURCE_DIR)/" $$1 }')"

# BENCH RUNS
# One run for each plusargs entry of the copy's design.json.
fast_sim = runs=$$(python3 -c "$$ECO_SIM_RUNS" $(FAST_DESIGN) $(1)) || exit 1; \
    eval $(MAKE) --no-print-directory -C $(FAST_SOURCE_DIR) -I $(CURDIR) -f $(CURDIR)/Makefile sim \
        LOG_SRAM=$(FAST_SRAM) SIM_DIR=$(abspath $(FAST_SIM_DIR)) $$runs

fast-sim: export ECO_SIM_RUNS = $(eco_sim_runs)
fast-sim-%: export ECO_SIM_RUNS = $(eco_sim_runs)

fast-sim: $(FAST_DESIGN)
	@$(call fast_sim)

fast-sim-%: $(FAST_DESIGN)
	@$(call fast_sim,$*)

# CONTINUOUS INTEGRATION
ci-fast-function: $(FAST_DESIGN)
	signoff run $(FAST_SIGNOFF_CONFIG) $(FAST_SIGNOFF_VARS) --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ci_fast_function
