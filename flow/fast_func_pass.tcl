# FUNC PASS
# The fast constraints hold the drain port's setting at 1, which blocks the direct log_hold path.
# That path is timed and repaired at 115 MHz in a mode of its own, with release 2.0's flow
# constraints, which leave the setting free. The fast constraints stay in their own mode, so
# neither mode is ever timed or repaired against a merged set. The caller sets fast_parasitics
# to placement or global_routing.

# Naming the first mode drops its constraints, so the fast constraints are read again into it.
set_mode fast
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

read_sdc -mode func $::env(FAST_FUNC_REPAIR_SDC)
foreach corner $::env(CORNERS) {
    define_scene func_$corner -mode func -liberty $::env([string toupper $corner]_LIB_FILES)
}
set_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -$fast_parasitics

proc report_modes {when} {
    foreach scene [lmap corner [sta::corners] {$corner name}] {
        set path [lindex [find_timing_paths -from [get_ports log_hold] -path_delay max -scenes $scene] 0]
        set direct [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
        utl::info FLW 900 [format "%s, %s: setup WNS %.3f ns, hold WNS %.3f ns, log_hold setup %s ns" $when $scene \
            [sta::worst_slack -max -corner $scene] [sta::worst_slack -min -corner $scene] $direct]
    }
}
report_modes "before the func pass"

# On a global route, the nets that legalization moves are routed again.
repair_timing_helper
if {$fast_parasitics eq "global_routing"} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
} else {
    detailed_placement
}
check_placement -verbose
estimate_parasitics -$fast_parasitics
report_modes "after the func pass"
report_checks -from [get_ports log_hold] -path_delay max -scenes func_slow -fields {slew cap fanout} -digits 3

# The stage writes the constraints of the mode in use, and later stages repair with them.
set_mode fast
