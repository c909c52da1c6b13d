# FUNC PASS
set fast_parasitics global_routing
source $::env(FLOW_DIR)/fast_func_pass.tcl

# GATE
# Detailed routing starts only where both modes are nearly met at both corners.
source $::env(FLOW_DIR)/route_gate.tcl
