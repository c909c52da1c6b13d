# FAST MODE
# trees, output registers and timing repair against the flow's constraints
source $::env(FLOW_DIR)/clock_repair.tcl

# FUNC PASS
set fast_parasitics placement
source $::env(FLOW_DIR)/fast_func_pass.tcl
