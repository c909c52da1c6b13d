# Detailed routing takes most of the run, so it starts only from a global route without
# overflow (global_route stops on any) and with timing nearly met at both corners.
set report [open $::env(LAYOUT_REPORT) w]
set failures {}
foreach corner [sta::corners] {
    set name [$corner name]
    set setup [sta::worst_slack -max -corner $name]
    set hold [sta::worst_slack -min -corner $name]
    puts $report [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold %.3f ns" $name $setup \
        [sta::total_negative_slack -max -corner $name] $hold]
    if {$setup < $::env(ROUTE_GATE_SLACK) || $hold < $::env(ROUTE_GATE_SLACK)} {
        lappend failures $name
    }
}
close $report
tee -file $::env(LAYOUT_REPORT) -append -quiet {report_checks -path_delay max -group_path_count 3 -format end}
if {[llength $failures] > 0} {
    utl::error FLW 871 "Global route misses timing at [join $failures {, }]; see [file tail $::env(LAYOUT_REPORT)]."
}
