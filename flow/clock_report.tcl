# One corner a session, because with several loaded a generated clock mixes their latencies.
set corner $::env(LAYOUT_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE_DB)
foreach sdc $::env(LAYOUT_TIMING_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# A routed design is extracted. The bond pads join their pads by overlap alone, which the
# extractor may count as opens; LAYOUT_EXTRACT_ARGS can tell it to go on, and where it still
# refuses, the report falls back to estimates and says so.
set parasitics "estimated"
if {[info exists ::env(LAYOUT_EXTRACT)]} {
    if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(LAYOUT_EXTRACT_ARGS)}]} {
        estimate_parasitics -placement
    } else {
        set parasitics "extracted"
    }
} else {
    estimate_parasitics -placement
}

# SLACK
# The constraints carry the 5% derates of sign-off.
set log_outputs [get_ports {log_data* log_valid site_fail*}]
set report [open $::env(LAYOUT_REPORT) w]
puts $report "SUMMARY $corner, $parasitics parasitics"
puts $report [format "setup WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "hold worst slack %.3f ns, TNS %.3f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# OUTPUT WINDOW
# Setup and hold slack of the log outputs against clk_out at the pins.
set setup_worst 1e9
set hold_worst 1e9
foreach port $log_outputs {
    set path [lindex [find_timing_paths -to $port -path_delay max] 0]
    if {$path ne ""} {
        set setup_worst [expr {min($setup_worst, [get_property $path slack])}]
    }
    set path [lindex [find_timing_paths -to $port -path_delay min] 0]
    if {$path ne ""} {
        set hold_worst [expr {min($hold_worst, [get_property $path slack])}]
    }
}
puts $report [format "output window: setup %.3f ns, hold %.3f ns" $setup_worst $hold_worst]

# CLK_CORE TRUNK
# The cells from the clk_core pad to the first branching of its tree, with their places.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
set trunk {}
while {[llength [$net getITerms]] == 2} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set cell [$iterm getInst]
        }
    }
    lappend trunk [format "%.0f,%.0f" [expr {double([[$cell getBBox] xMin]) / $dbu}] [expr {double([[$cell getBBox] yMin]) / $dbu}]]
    set net "NULL"
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} {
        break
    }
}
puts $report "clk_core trunk, [llength $trunk] cells (um): [join $trunk { }]"
puts $report ""
close $report

# INSERTION AND SKEW
# Latencies without derates, as the limits are stated.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
proc report_clocks {} {
    report_clock_latency -include_internal_latency
    report_checks -path_delay max -group_path_count 1 -format end
    report_checks -path_delay min -group_path_count 1 -format end
    report_checks -path_delay max -to [get_ports {log_data[0] log_data[8] log_valid site_fail[3]}] -format full_clock_expanded
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout}
}
tee -file $::env(LAYOUT_REPORT) -append -quiet report_clocks
