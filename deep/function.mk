# PATCHED SOURCES
# The deep-log part is release 1.2 with its log doubled: the frozen sources with every
# eco/*.patch and then every deep/*.patch applied, in a copy under DEEP_BUILD. The copy's
# design.json names the copy's files, as the ECO's does.
DEEP_BUILD ?= $(BUILD_DIR)/$(DESIGN)_deep
DEEP_SOURCE_DIR = $(DEEP_BUILD)/src
DEEP_DESIGN = $(DEEP_SOURCE_DIR)/design.json
DEEP_PATCHES = $(ECO_PATCHES) $(sort $(wildcard deep/*.patch))
DEEP_SIM_DIR = $(DEEP_BUILD)/sim
DEEP_SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
DEEP_SIGNOFF_CONFIG = signoff/collagen_deep.toml
DEEP_SIGNOFF_VARS = -D deep_build=$(DEEP_BUILD)

.PHONY: deep-source deep-synth deep-sim ci-deep-function

$(DEEP_BUILD)/stamps/source.sha256: FORCE
	$(call content_stamp,find rtl model tb -type f | LC_ALL=C sort | xargs sha256sum && \
	    sha256sum design.json eco/function.mk deep/function.mk $(DEEP_PATCHES) $(BENCH_FILES))

$(DEEP_DESIGN): export ECO_DESIGN_EDIT = $(eco_design_edit)
$(DEEP_DESIGN): $(DEEP_BUILD)/stamps/source.sha256
	rm -rf $(DEEP_SOURCE_DIR) $(DEEP_SOURCE_DIR).new
	mkdir -p $(DEEP_SOURCE_DIR).new
	cp -r rtl model tb design.json $(DEEP_SOURCE_DIR).new/
	@$(foreach patch,$(DEEP_PATCHES),echo "applying $(patch)"; \
	    patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(DEEP_SOURCE_DIR).new -i $(abspath $(patch)) \
	        || { echo "$(patch) does not apply"; exit 1; };)
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(DEEP_SOURCE_DIR).new -i $(abspath bench/tb.patch)
	cp bench/*.svh $(DEEP_SOURCE_DIR).new/tb/
	python3 -c "$$ECO_DESIGN_EDIT" $(DEEP_SOURCE_DIR).new/design.json $(DEEP_SOURCE_DIR)
	mv $(DEEP_SOURCE_DIR).new $(DEEP_SOURCE_DIR)

deep-source: $(DEEP_DESIGN)

# SYNTHESIS
# The project's synthesis rule in a make of its own on the copy's file list, with the deep
# part's macro.
deep-synth: $(DEEP_DESIGN)
	$(MAKE) --no-print-directory synth LOG_SRAM=$(DEEP_SRAM) SYNTH_DIR=$(DEEP_BUILD)/synth \
	    RING_LIBERTY=$(DEEP_BUILD)/lib/sg13g2_io_ring.lib RTL_LIST=$(DEEP_SOURCE_DIR)/rtl/files.f \
	    RTL_FILES="$$(sed -e 's://.*$$::' -e 's:#.*$$::' $(DEEP_SOURCE_DIR)/rtl/files.f | awk -v ORS=' ' 'NF { print "$(DEEP_SOURCE_DIR)/" $$1 }')"

# BENCH RUNS
# One run for each plusargs entry of the copy's design.json, as eco-sim runs them.
deep_sim = runs=$$(python3 -c "$$ECO_SIM_RUNS" $(DEEP_DESIGN) $(1)) || exit 1; \
    eval $(MAKE) --no-print-directory -C $(DEEP_SOURCE_DIR) -I $(CURDIR) -f $(CURDIR)/Makefile sim \
        LOG_SRAM=$(DEEP_SRAM) SIM_DIR=$(abspath $(DEEP_SIM_DIR)) $$runs

deep-sim: export ECO_SIM_RUNS = $(eco_sim_runs)
deep-sim-%: export ECO_SIM_RUNS = $(eco_sim_runs)

deep-sim: $(DEEP_DESIGN)
	@$(call deep_sim)

deep-sim-%: $(DEEP_DESIGN)
	@$(call deep_sim,$*)

# CONTINUOUS INTEGRATION
ci-deep-function: $(DEEP_DESIGN) $(DEEP_BUILD)/lib/sg13g2_io_ring.lib
	signoff run $(DEEP_SIGNOFF_CONFIG) $(DEEP_SIGNOFF_VARS) --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ci_deep_function
