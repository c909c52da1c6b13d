# TOOLS
GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# The flow runs its OpenROAD steps in the layout tool.
export OPENROAD_EXE ?= $(shell command -v laypnr)

PDK_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The kit gives the pad ring's corner and filler cells only in a library that repeats every pad
# with other contents, which the equivalence checker refuses, and which beside a corner's pad
# Liberty defines each pad twice. A run-time copy keeps the first cells. Synthesis, sign-off's
# configurations, the hand-off views and the own checks read the copy.
RING_LIBERTY = $(DESIGN_DIR)/lib/sg13g2_io_ring.lib

# The rule is a pattern, so that every part's build folder can make its own copy.
%/lib/sg13g2_io_ring.lib: $(PDK_LIBS)/sg13g2_io/lib/sg13g2_io_dummy.lib
	@mkdir -p $(dir $@)
	awk '/cell \(sg13g2_IOPad/ { exit } { print } END { print "}" }' $< > $@

SLOW_LIBERTY = \
    $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(RING_LIBERTY) \
    $(PDK_LIBS)/sg13g2_sram/lib/$(LOG_SRAM)_slow_1p08V_125C.lib

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change,
# so a stage reruns on new content and not on a new date.
define content_stamp
	@mkdir -p $(dir $@)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
SYNTH_SOURCES = $(RTL_LIST) $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,sha256sum $(SYNTH_SOURCES) && echo "top $(TOP) parameters $(SYNTH_PARAMETERS) sram $(LOG_SRAM)" && $(GATESYN) --version)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256 $(RING_LIBERTY)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_NETLIST)
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_SRAM=$(LOG_SRAM) SYNTH_RING_LIBERTY=$(RING_LIBERTY) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	    $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# The checker refuses inputs reached through a link or lying in its own folder, so it runs
# in the real path of EQ_DIR with every input copied into EQ_DIR/in.
EQ_SOURCES = $(RTL_LIST) $(RTL_FILES) tools/tools.mk

$(EQ_DIR)/reference.sha256: FORCE
	$(call content_stamp,sha256sum $(EQ_SOURCES) && echo "top $(TOP) parameters $(SYNTH_PARAMETERS) sram $(LOG_SRAM)" && $(GATESYN) --version)

$(EQ_DIR)/in/reference.v: $(EQ_DIR)/reference.sha256 $(RING_LIBERTY)
	@mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(TOP) $(addprefix -G ,$(SYNTH_PARAMETERS)) $(addprefix --lib ,$(SLOW_LIBERTY)) \
	    --all-boxes --findings $(EQ_DIR)/in/reference.findings -o $@ $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 \
	    || { tail -n 30 $(EQ_DIR)/reference.log; exit 1; }

$(EQ_DIR)/netlist.sha256: FORCE
	$(call content_stamp,sha256sum $(EQ_NETLIST) tools/eqcheck/collagen.yaml tools/eqcheck/prepare_netlist.py && $(EQCHECK) --version && find $(SYNTH_DIR)/stages -type f | sort | xargs sha256sum)

$(EQ_DIR)/passed: $(EQ_DIR)/in/reference.v $(EQ_DIR)/netlist.sha256
	rm -f $@
	rm -rf $(EQ_DIR)/in/stages
	python3 tools/eqcheck/prepare_netlist.py $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	cp $(RING_LIBERTY) $(EQ_DIR)/in/sg13g2_io_ring.lib
	sed -e 's|@PDK_LIBS@|$(PDK_LIBS)|g' -e 's|@SRAM@|$(LOG_SRAM)|g' -e 's|@THREADS@|$(THREADS)|g' tools/eqcheck/collagen.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > check.log 2>&1; \
	    status=$$?; tail -n 5 check.log; echo "exit code $$status"; test $$status -eq 0
	cp $(EQ_DIR)/check.log $@
