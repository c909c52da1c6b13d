# RESET AND SCAN SIMULATIONS
# The simulator runs a harness on a netlist (or the RTL) in four states from an unknown start,
# with the kit's cell, pad and SRAM models and no timing.
POPPY ?= poppy

CHECK_CELL_MODELS = \
    $(PDK_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_LIBS)/sg13g2_io/verilog/sg13g2_io.v \
    $(PDK_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(PDK_LIBS)/sg13g2_sram/verilog/$(LOG_SRAM).v \
    tests/bondpad_70x70.sv

# $(1) harness top, $(2) design and harness sources, $(3) plusargs
CHECK_SIMULATE = $(POPPY) sim -DFUNCTIONAL -nospecify --threads $(THREADS) --seed 1 \
    $(addprefix -v ,$(CHECK_CELL_MODELS)) --top $(1) $(2) $(3)
