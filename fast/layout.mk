# 125 MHZ GRADE LAYOUT
# The grade runs the layout rules of flow/layout.mk in a make of its own, on the deep-log
# part's outline, macros, pad ring and clock settings, with its own netlist and every stage
# under FAST_BUILD. The outline follows from the deep-log part's cell area at RTL freeze,
# because the grade adds three registers to it.
FAST_LAYOUT_SOURCE = $(FAST_BUILD)/src
FAST_LAYOUT_NETLIST ?= $(FAST_BUILD)/synth/$(TOP).v
FAST_LAYOUT_NEEDS ?= fast-synth

# CONSTRAINTS
# The flow places and repairs in the fast mode, with the setting in use held at 1. After the
# clock trees and after global routing, a pass of its own repairs the direct log_hold path at
# 115 MHz with release 2.0's flow constraints, which leave the setting free
# (flow/fast_func_pass.tcl). The skid registers are fenced beside the log_hold pad
# (flow/fast_place_setup.tcl).
FAST_FLOW_SDC = constraints/collagen_fast_flow.sdc
FAST_FUNC_REPAIR_SDC = constraints/collagen_deep_flow.sdc
FAST_MODE_SDC = constraints/collagen_fast_fast.sdc constraints/collagen_fast_ports.sdc constraints/collagen_deep_func.sdc
FAST_FUNC_SDC = constraints/collagen_fast_func.sdc constraints/collagen_fast_ports.sdc constraints/collagen_deep_func.sdc
FAST_PASS_INPUTS = flow/fast_func_pass.tcl $(FAST_FUNC_REPAIR_SDC) constraints/collagen_flow.sdc constraints/collagen_deep_func.sdc

# Settings of the part's own: the deep-log part's matched clk_div leaves, and one more supply
# pair at the north end of the east and west rows for the all-fail burst at 125 MHz.
FAST_PART_SETTINGS = $(DEEP_PART_SETTINGS) PAD_RING_SUPPLY_PAIRS=1

# Pins that sign-off's extraction found short of hold on the grade's layout of run 70: bank 0's
# data bit 2 at slow in every mode (-0.027 ns; the next endpoint had +0.017 ns).
FAST_ECO_HOLD_PINS = u_core.g_bank[0].u_bank.u_high.u_macro/A_DIN[2]

# Run 74's layout: bank 0's read_data[16] drove 303 fF at slow against its 300 fF limit, most
# of it a 1.1 mm wire to the farthest of its three loads.
FAST_ECO_LOAD_PINS = _35069_/A1

# Run 83's layout: in the 125 MHz mode at slow, the path from the delay register delays[67] to
# lane 1's aligned fail_out[1] missed setup by 0.124 ns. Its first stage drove 207 fF, a 0.7 mm
# wire, from a register of the smallest drive (1.18 ns), and a NOR2 on it 93 fF (1.08 ns).
FAST_ECO_SIZE_CELLS = u_core.u_csr.delays[67]$$$$_DFFE_PN0P_ sg13g2_sdfrbpq_2 _30394_ sg13g2_nor2_2

FAST_LAYOUT_ARGS = LAYOUT_BUILD=$(FAST_BUILD) DESIGN_DIR=$(FAST_BUILD) LAYOUT_NETLIST=$(FAST_LAYOUT_NETLIST) \
    LAYOUT_SDC=$(FAST_FLOW_SDC) LAYOUT_SDC_INPUTS="$(FAST_FLOW_SDC) constraints/collagen_deep_func.sdc" \
    LAYOUT_TIMING_SDC="$(FAST_MODE_SDC)" \
    FAST_FUNC_REPAIR_SDC=$(abspath $(FAST_FUNC_REPAIR_SDC)) \
    PRE_GLOBAL_PLACE_TCL=$(abspath flow/fast_place_setup.tcl) PLACE_SCRIPTS="$(PLACE_SCRIPTS) flow/fast_place_setup.tcl" \
    POST_CTS_TCL=$(abspath flow/fast_clock_repair.tcl) POST_GLOBAL_ROUTE_TCL=$(abspath flow/fast_route_gate.tcl) \
    CTS_SCRIPTS="$(CTS_SCRIPTS) $(FAST_PASS_INPUTS) flow/fast_clock_repair.tcl" \
    ROUTE_SCRIPTS="$(ROUTE_SCRIPTS) $(FAST_PASS_INPUTS) flow/fast_route_gate.tcl" \
    LOG_SRAM=$(FAST_SRAM) LAYOUT_CELL_AREA=$(DEEP_CELL_AREA) \
    $(FAST_PART_SETTINGS) LAYOUT_PART_SETTINGS="$(FAST_PART_SETTINGS)" \
    ECO_HOLD_PINS="$(FAST_ECO_HOLD_PINS)" ECO_LOAD_PINS="$(FAST_ECO_LOAD_PINS)" ECO_SIZE_CELLS='$(FAST_ECO_SIZE_CELLS)' ECO_CLOCK_GATES= \
    SYNTH_DIR=$(FAST_BUILD)/synth RING_LIBERTY=$(FAST_BUILD)/lib/sg13g2_io_ring.lib \
    RTL_LIST=$(FAST_LAYOUT_SOURCE)/rtl/files.f \
    RTL_FILES="$$(sed -e 's://.*$$::' -e 's:\#.*$$::' $(FAST_LAYOUT_SOURCE)/rtl/files.f 2>/dev/null | \
        awk -v ORS=' ' 'NF { print "$(FAST_LAYOUT_SOURCE)/" $$1 }')"

FAST_LAYOUT_STAGES = floorplan place place-timing congestion cts route eco final layout layout-clean

.PHONY: $(addprefix fast-,$(FAST_LAYOUT_STAGES)) fast-place-timing-func fast-eq fast-early ci-fast

$(addprefix fast-,$(FAST_LAYOUT_STAGES)): fast-%: $(FAST_LAYOUT_NEEDS)
	$(MAKE) --no-print-directory $* $(FAST_LAYOUT_ARGS)

# The placed design timed in func, where the direct log_hold path is free, beside the fast
# mode's report of make fast-place-timing. The constraints go on the flow's command line,
# where they override those of the make above it.
FAST_PLACE_TIMING_FUNC = $(FAST_BUILD)/place/timing_func_slow.rpt

$(FAST_PLACE_TIMING_FUNC): $(FAST_BUILD)/stamps/place.sha256 $(FAST_FUNC_SDC) flow/place_timing.tcl \
    | $(FAST_BUILD)/place/$(TOP).odb layout-tool
	LAYOUT_REPORT=$(abspath $@) $(call LAYOUT_RUN,flow/place_timing.tcl) LAYOUT_TIMING_SDC="$(abspath $(FAST_FUNC_SDC))"
	@test -s $@

fast-place-timing-func: fast-place
	$(MAKE) --no-print-directory $(FAST_PLACE_TIMING_FUNC) $(FAST_LAYOUT_ARGS)
	@sed -n '/^SUMMARY/,/^$$/p' $(FAST_PLACE_TIMING_FUNC)

# EQUIVALENCE AND EARLY SIGN-OFF
fast-eq: fast-place
	$(MAKE) --no-print-directory eq $(FAST_LAYOUT_ARGS)

fast-early: fast-place
	signoff run $(FAST_SIGNOFF_CONFIG) $(FAST_SIGNOFF_VARS) --early $(FAST_BUILD)/place/$(TOP).def \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ci_fast_early

# CONTINUOUS INTEGRATION
# Synthesis and placement of the grade, equivalence of the placed netlist, the early sign-off
# run on the placed design, the floorplan checks and the burst IR drop at 125 MHz.
ci-fast: fast-place
	@$(MAKE) --no-print-directory fast-eq || { grep -q '^eq ' signoff/pending \
	    && echo "ci-fast: equivalence failed, and listed in signoff/pending: $$(grep '^eq ' signoff/pending)"; }
	$(MAKE) --no-print-directory fast-early
	$(MAKE) --no-print-directory fast-checks-ci
	@$(MAKE) --no-print-directory fast-ir-burst-place || { grep -q '^fast-ir-burst ' signoff/pending \
	    && echo "ci-fast: burst IR drop missed, and listed in signoff/pending: $$(grep '^fast-ir-burst ' signoff/pending)"; }
