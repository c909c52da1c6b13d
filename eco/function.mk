# PATCHED SOURCES
# The standard part's bench is the locked one with eco/tb.patch, which adds the LOG_SITE_OFF
# runs, and the conformance tests. It lives with the RTL and model in a copy under ECO_BUILD,
# whose design.json names the copy's files. eco/rtl.patch and eco/model.patch are already in
# rtl/ and model/, and apply only to release 1.2's sources.
ECO_BUILD ?= $(BUILD_DIR)/$(DESIGN)_eco
ECO_SOURCE_DIR = $(ECO_BUILD)/src
ECO_DESIGN = $(ECO_SOURCE_DIR)/design.json
ECO_PATCHES = eco/tb.patch
BENCH_FILES = $(sort $(wildcard bench/*))
ECO_SIM_DIR = $(ECO_BUILD)/sim

.PHONY: eco-source eco-sim conformance-faults

define eco_design_edit
import json, sys

path, prefix = sys.argv[1:]
with open(path) as source:
    design = json.load(source)

def moved(name):
    return f"{prefix}/{name}" if name.split("/")[0] in ("rtl", "model", "tb") else name

design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(name) for name in bench[key]]
bench["inc"].append(f"{prefix}/tb")

with open(path, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
endef

$(ECO_BUILD)/stamps/source.sha256: FORCE
	$(call content_stamp,find rtl model tb -type f | LC_ALL=C sort | xargs sha256sum && \
	    sha256sum design.json eco/function.mk $(ECO_PATCHES) $(BENCH_FILES))

# The copy is made beside its place and moved there only once every patch has applied, so a
# failed patch leaves no copy that looks up to date.
$(ECO_DESIGN): export ECO_DESIGN_EDIT = $(eco_design_edit)
$(ECO_DESIGN): $(ECO_BUILD)/stamps/source.sha256
	rm -rf $(ECO_SOURCE_DIR) $(ECO_SOURCE_DIR).new
	mkdir -p $(ECO_SOURCE_DIR).new
	cp -r rtl model tb design.json $(ECO_SOURCE_DIR).new/
	@$(foreach patch,$(ECO_PATCHES),echo "applying $(patch)"; \
	    patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE_DIR).new -i $(abspath $(patch)) \
	        || { echo "$(patch) does not apply"; exit 1; };)
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE_DIR).new -i $(abspath bench/tb.patch)
	cp bench/*.svh $(ECO_SOURCE_DIR).new/tb/
	python3 -c "$$ECO_DESIGN_EDIT" $(ECO_SOURCE_DIR).new/design.json $(ECO_SOURCE_DIR)
	mv $(ECO_SOURCE_DIR).new $(ECO_SOURCE_DIR)

eco-source: $(ECO_DESIGN)

# BENCH RUNS OF THE PATCHED SOURCES
# One bench run for each plusargs entry of the copy's design.json and each conformance run in
# bench/runs.txt, named after the values of its plusargs (traffic-1, site_off). Sign-off's bench
# takes at most 12 runs, so the conformance runs stay out of the copy's design.json. The bench
# rules run in a make started in the copy, so that its file lists name the patched sources, and
# -I lets that make find the project's includes.
define eco_sim_runs
import json, shlex, sys

with open(sys.argv[1]) as source:
    plusargs = json.load(source)["bench"]["plusargs"]
with open("bench/runs.txt") as runs:
    plusargs += [line.strip() for line in runs if line.strip()]
runs = {"-".join(word.split("=", 1)[-1] for word in entry.split()): entry for entry in plusargs}
chosen = sys.argv[2:] or list(runs)
unknown = [name for name in chosen if name not in runs]
if unknown:
    sys.exit(f"no bench run named {' '.join(unknown)}, only {' '.join(runs)}")
print(shlex.quote("SIM_RUNS=" + " ".join(chosen)))
for name in chosen:
    print(shlex.quote(f"sim_plusargs_{name}={runs[name]}"))
endef

eco_sim = runs=$$(python3 -c "$$ECO_SIM_RUNS" $(ECO_DESIGN) $(1)) || exit 1; \
    eval $(MAKE) --no-print-directory -C $(ECO_SOURCE_DIR) -I $(CURDIR) -f $(CURDIR)/Makefile sim \
        SIM_DIR=$(abspath $(ECO_SIM_DIR)) $$runs

eco-sim: export ECO_SIM_RUNS = $(eco_sim_runs)
eco-sim-%: export ECO_SIM_RUNS = $(eco_sim_runs)

eco-sim: $(ECO_DESIGN)
	@$(call eco_sim)

eco-sim-%: $(ECO_DESIGN)
	@$(call eco_sim,$*)

# DELIBERATE BAD INPUTS OF THE BENCH
# $(1) copy of the sources, $(2) folder of the bad copies, $(3) patch under tests/faults or
# empty, $(4) run, $(5) message, $(6) extra plusargs, $(7) extra settings of the bench's make
bench_expect_fail = name=$(if $(3),$(basename $(notdir $(3))),$(4)$(subst +,_,$(subst =,,$(6)))); \
    source=$(2)/$$name/src; rm -rf $(2)/$$name; \
    mkdir -p $(2)/$$name; cp -r $(1) $$source; \
    $(if $(3),patch -s -d $$source -p1 --fuzz=0 < $(3) || { echo "$(3) does not apply"; exit 1; };) \
    runs=$$(python3 -c "$$ECO_SIM_RUNS" $(1)/design.json $(4)) || exit 1; \
    log=$(2)/$$name/sim/$(4).log; \
    if eval $(MAKE) --no-print-directory -C $$source -I $(CURDIR) -f $(CURDIR)/Makefile sim $(7) \
        SIM_DIR=$(2)/$$name/sim $$runs "'sim_plusargs_$(4)+= $(6)'" > $(2)/$$name/make.log 2>&1; then \
        echo "bench run $(4) passed its deliberate bad input $$name"; exit 1; \
    fi; \
    grep -q -F "$(5)" $$log || { tail -n 20 $$log; echo "bench run $(4) failed $$name without its message: $(5)"; exit 1; }; \
    grep -m 1 -F "$(5)" $$log; echo "bench run $(4) fails on its deliberate bad input $$name, as it should"

# Each patch puts one mended fault back into the standard part's copy, and the conformance run
# that covers it must fail with its message.
CONFORMANCE_FAULTS_DIR = $(abspath $(ECO_BUILD))/bench_faults

conformance-faults: export ECO_SIM_RUNS = $(eco_sim_runs)
conformance-faults: $(ECO_DESIGN)
	@$(call bench_expect_fail,$(ECO_SOURCE_DIR),$(CONFORMANCE_FAULTS_DIR),tests/faults/site_pins_late_mask.patch,site_mask_pins,but the mask that raised the flag gives)
	@$(call bench_expect_fail,$(ECO_SOURCE_DIR),$(CONFORMANCE_FAULTS_DIR),tests/faults/pin_clear_drops_step.patch,clear_traffic,clear race: pin)
	@$(call bench_expect_fail,$(ECO_SOURCE_DIR),$(CONFORMANCE_FAULTS_DIR),tests/faults/log_empty_banks.patch,log_empty,log_empty 1)
	@$(call bench_expect_fail,$(ECO_SOURCE_DIR),$(CONFORMANCE_FAULTS_DIR),tests/faults/overflow_mark_flag.patch,overflow_mark,has bit 123 at 0 after)
	@$(call bench_expect_fail,$(ECO_SOURCE_DIR),$(CONFORMANCE_FAULTS_DIR),tests/faults/lane_hold_join.patch,hold_join,but lane 2 never joined)
	@$(call bench_expect_fail,$(ECO_SOURCE_DIR),$(CONFORMANCE_FAULTS_DIR),tests/faults/slip_common_pause.patch,common_pause,lane_slipped)
	@$(call bench_expect_fail,$(ECO_SOURCE_DIR),$(CONFORMANCE_FAULTS_DIR),tests/faults/slip_pause_lane2.patch,common_pause,lane_slipped)
	@$(call bench_expect_fail,$(ECO_SOURCE_DIR),$(CONFORMANCE_FAULTS_DIR),tests/faults/slip_split_pause.patch,split_pause,lane_slipped)
	@$(call bench_expect_fail,$(ECO_SOURCE_DIR),$(CONFORMANCE_FAULTS_DIR),tests/faults/slip_rejoin_pause.patch,rejoin_pause,lane_slipped)
	@$(call bench_expect_fail,$(ECO_SOURCE_DIR),$(CONFORMANCE_FAULTS_DIR),tests/faults/slip_hold_in_steps.patch,slip_time,lane_slipped[1] still 0)
	@$(call bench_expect_fail,$(ECO_SOURCE_DIR),$(CONFORMANCE_FAULTS_DIR),tests/faults/lane2_depth_ignored.patch,drop_depth,want 2 from a join in the step of the drop cycle)
	@$(call bench_expect_fail,$(ECO_SOURCE_DIR),$(CONFORMANCE_FAULTS_DIR),tests/faults/delay_read_stuck.patch,delay_readback,SPI read of register 13 gave)
