# LIBRARIES
# The libraries are sign-off's own, those of the flow's platform for the cells and macros.
set corner $::env(CHECK_CORNER)
foreach library $::env(CHECK_LIBERTY) {
    read_liberty $library
}

# DESIGN
# Setup and hold are taken as sign-off takes them, with the SDC's derates.
read_verilog $::env(CHECK_NETLIST)
link_design collagen_chip
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

set report [open $::env(CHECK_REPORT) w]
set details [open [file rootname $::env(CHECK_REPORT)].txt w]
set misses {}

proc miss {text} {
    lappend ::misses $text
    puts $::report "MISS $text"
}

# WORST SLACK BY PATH GROUP
# Lines read "setup GROUP SLACK ENDPOINT" and "hold GROUP SLACK ENDPOINT", in ns.
foreach {check delay} {setup max hold min} {
    find_timing_paths -path_delay $delay -group_path_count 1
    set groups [lsort [sta::path_group_names]]
    foreach group $groups {
        set end [lindex [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1] 0]
        if {$end eq ""} {
            continue
        }
        puts $report [format "%s %s %.4f %s" $check [string map {" " _} $group] \
            [sta::time_sta_ui [$end slack]] [get_full_name [get_property $end endpoint]]]
    }
}

# WORST PATHS
# The 100 worst setup endpoints go into the details beside the report, so that two
# extractions can be compared path by path.
set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
foreach end [lrange $ends 0 99] {
    puts $details [format "path %.4f %s" [sta::time_sta_ui [$end slack]] [get_full_name [get_property $end endpoint]]]
}
if {[llength $ends] < 100} {
    miss "only [llength $ends] setup paths were found"
}

# CLOCK NETS
# Every net that carries a clock, so that the capacitance added to the trees can be told apart.
array set clock_nets {}
foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]] > 0} {
        set net [$pin net]
        if {$net ne "NULL"} {
            set clock_nets([get_full_name $net]) 1
        }
    }
}
foreach net [lsort [array names clock_nets]] {
    puts $details "clock_net $net"
}
if {[array size clock_nets] == 0} {
    miss "no net carries a clock"
}

close $details

if {[llength $misses] == 0} {
    puts $report "fill_paths $corner PASS: [llength $groups] path groups, [array size clock_nets] clock nets"
} else {
    puts $report "fill_paths $corner FAIL: [llength $misses] misses, first: [lindex $misses 0]"
}
close $report
