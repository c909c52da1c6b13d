# Slow corner alone, in the functional mode, with the 5% derates that sign-off applies.
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
foreach sdc $::env(LAYOUT_TIMING_SDC) {
    read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# BUDGETED LATENCIES
# The clocks stay ideal, with the insertion delays budgeted for the trees at slow. The clk_div
# leaves are balanced with the clk_core leaves, and clk_out reaches its pin 4.5 ns after them
# through the replica branch, which exists only after the tree is built. Without these the
# log outputs are timed against a clk_out edge at zero and miss by the whole pad delay.
set core_latency 3.2
set replica_delay 4.5
set_clock_latency $core_latency [get_clocks {clk_core clk_div}]
set_clock_latency [expr {$core_latency + $replica_delay}] [get_clocks clk_out]

# PATH GROUPS
# The forwarded-clock window (log outputs and log_hold) is reported apart from the rest.
set log_outputs [get_ports {log_data* log_valid site_fail*}]
group_path -name window -to $log_outputs
group_path -name window -from [get_ports log_hold]

# The worst path of every group; a group's path belongs to the window when it ends on a log
# output or starts at log_hold. The clk_out pin itself is left out, because its output delay
# only keeps it from counting as unconstrained.
proc worst {delay part} {
    set window [lmap port [get_ports {log_data* log_valid site_fail* log_hold}] {get_full_name $port}]
    set slack 1e9
    foreach path [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        if {$end eq "clk_out"} {
            continue
        }
        set inside [expr {$start in $window || $end in $window}]
        if {$inside == ($part eq "window")} {
            set slack [expr {min($slack, [get_property $path slack])}]
        }
    }
    return $slack
}

set report [open $::env(LAYOUT_REPORT) w]
puts $report "SUMMARY"
puts $report [format "latencies: clk_core and clk_div %.2f ns, clk_out %.2f ns (ideal clocks)" \
    $core_latency [expr {$core_latency + $replica_delay}]]
puts $report [format "as placed: setup WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "as placed: window setup WNS %.3f ns, hold WNS %.3f ns" [worst max window] [worst min window]]
puts $report [format "as placed: rest setup WNS %.3f ns, hold WNS %.3f ns" [worst max rest] [worst min rest]]

# TRIAL REPAIR
# The flow repairs timing only once the trees exist. A setup repair here, which is not saved,
# shows what the placement allows. The log port registers keep their feedback loads until the
# tree stage splits them off, so the window stays short by the pad's slower edge.
repair_timing -setup -setup_margin 0.0
puts $report [format "after trial repair: window setup WNS %.3f ns, rest setup WNS %.3f ns" \
    [worst max window] [worst max rest]]
puts $report ""
close $report

# worst path of each group after the trial repair, then the paths
proc report_paths {} {
    report_checks -path_delay max -group_path_count 1 -format end
    report_checks -path_delay min -group_path_count 1 -format end
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3
}
tee -file $::env(LAYOUT_REPORT) -append -quiet report_paths
