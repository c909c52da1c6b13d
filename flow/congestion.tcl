read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FLOW_DIR)/route_layers.tcl

tee -variable route_log [list global_route -allow_congestion -verbose \
    -congestion_report_file [file rootname $::env(LAYOUT_REPORT)].drc]

# The router's summary table gives usage and overflow layer by layer.
set report [open $::env(LAYOUT_REPORT) w]
set keep 0
foreach line [split $route_log "\n"] {
    if {[regexp {Final congestion report|Congestion report} $line]} {
        set keep 1
    }
    if {$keep || [regexp -nocase {overflow} $line]} {
        puts $report $line
    }
}
close $report
