# Slow corner alone, with ideal clocks and the 5% derates that sign-off applies.
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
estimate_parasitics -placement

set report [open $::env(LAYOUT_REPORT) w]
puts $report "SUMMARY"
puts $report [format "setup WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "hold worst slack %.3f ns (slow corner, ideal clocks)" [sta::worst_slack -min]]
puts $report ""
close $report

# worst path of each clock group, then the paths
proc report_paths {} {
    report_checks -path_delay max -group_path_count 1 -format end
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3
}
tee -file $::env(LAYOUT_REPORT) -append -quiet report_paths
