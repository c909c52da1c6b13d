# BENCH RUNS
# Every run of the self-checking bench is a rule of its own (sim-workload and so on), and
# `make sim` runs them all. A run passes when the simulator exits 0, which it does not after a
# failed assertion or $error, and the last line of its log is BENCH PASS.
SIM_DIR := $(BUILD_DIR)/sim
SIM_POPPY ?= poppy
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 8.696
SIM_TOP := collagen_tb
SIM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The pads, the cells behind the clock and pad wrappers, and the SRAM macro run on the
# kit's own models; the SRAM needs FUNCTIONAL for its model without timing checks.
SIM_MODELS = \
    $(SIM_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(SIM_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(SIM_LIBS)/sg13g2_io/verilog/sg13g2_io.v \
    $(SIM_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SIM_LIBS)/sg13g2_sram/verilog/$(LOG_SRAM).v

SIM_RUNS := workload traffic-1 traffic-2 align overflow hold lanes resets burst sequencer latency spi

sim_plusargs_workload := +test=workload
sim_plusargs_traffic-1 := +test=traffic +seed=1
sim_plusargs_traffic-2 := +test=traffic +seed=2
sim_plusargs_align := +test=align
sim_plusargs_overflow := +test=overflow
sim_plusargs_hold := +test=hold
sim_plusargs_lanes := +test=lanes
sim_plusargs_resets := +test=resets
sim_plusargs_burst := +test=burst
sim_plusargs_sequencer := +test=sequencer
sim_plusargs_latency := +test=latency
sim_plusargs_spi := +test=spi

.PHONY: sim $(addprefix sim-,$(SIM_RUNS))

sim: $(addprefix sim-,$(SIM_RUNS))

$(addprefix sim-,$(SIM_RUNS)): sim-%:
	@mkdir -p $(SIM_DIR)
	@echo "sim-$*: $(sim_plusargs_$*)"
	@$(SIM_POPPY) sim -DFUNCTIONAL -nospecify --threads 1 --seed $(SIM_SEED) \
	    $(addprefix -v ,$(SIM_MODELS)) -f rtl/files.f -f tb/files.f --top $(SIM_TOP) \
	    $(sim_plusargs_$*) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$*.log 2>&1 \
	    && tail -n 1 $(SIM_DIR)/$*.log | grep -qx 'BENCH PASS' \
	    || { tail -n 20 $(SIM_DIR)/$*.log; echo "sim-$*: failed, see $(SIM_DIR)/$*.log"; exit 1; }
	@grep '^FIGURE' $(SIM_DIR)/$*.log || true
	@echo "sim-$*: BENCH PASS"
