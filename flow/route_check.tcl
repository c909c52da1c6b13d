read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

# WIRES AND MARKERS
set report [open $::env(LAYOUT_REPORT) w]
set markers 0
set drc $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc]} {
    set channel [open $drc]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
set antennas [check_antennas]

set cell_area 0.0
set cells 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "CORE*" [$master getType]] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cells
    }
}
puts $report "SUMMARY route"
puts $report "router markers $markers, antenna violations $antennas"
puts $report [format "cells %d, cell area %.0f um2" $cells $cell_area]
close $report
