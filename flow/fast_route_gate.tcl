# FUNC PASS
set fast_parasitics global_routing
source $::env(FLOW_DIR)/fast_func_pass.tcl

# WORST PATHS
# The gate's report lists endpoints alone, so the worst path of each corner is written out whole
# beside it.
set paths [file rootname $::env(LAYOUT_REPORT)]_paths.rpt
file delete $paths
foreach corner [sta::corners] {
    tee -file $paths -append -quiet [list report_checks -corner [$corner name] -path_delay max \
        -format full_clock_expanded -fields {fanout cap slew}]
}

# The database as the gate judges it, for reading a miss.
write_db $::env(RESULTS_DIR)/5_1_grt_gate.odb

# GATE
# Detailed routing starts only where both modes are nearly met at both corners.
source $::env(FLOW_DIR)/route_gate.tcl
