# LIBRARIES
# The cell and macro views are those that sign-off reads, so that the figures match its own.
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set corner_views [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C $::env(LOG_SRAM)_slow_1p08V_125C] \
    typical [list sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C $::env(LOG_SRAM)_typ_1p20V_25C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C $::env(LOG_SRAM)_fast_1p32V_m55C]]
lassign [dict get $corner_views $corner] cells pads macro
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/$pads.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$macro.lib
read_liberty $::env(CHECK_RING_LIBERTY)
read_liberty tests/bondpad_70x70.lib

# DESIGN
read_verilog $::env(REPORT_NETLIST)
link_design collagen_chip
foreach sdc $::env(REPORT_SDC) {
    read_sdc $sdc
}
read_spef $::env(REPORT_SPEF)
set_propagated_clock [all_clocks]

if {[info exists ::env(REPORT_SDF)] && $::env(REPORT_SDF) ne ""} {
    read_sdf $::env(REPORT_SDF)
}

# GROUPS
# One row for each clock, and for each group of paths that the timer keeps apart from the clocks
# (set_max_delay crossings, recovery and removal, clock gating checks). A clock named in
# REPORT_GROUPS must give both figures.
set required $::env(REPORT_GROUPS)
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set report_file [file join $::env(REPORT_DIR) groups_${mode}_$corner.rpt]
set report [open $report_file w]
puts $report "Worst setup and hold slack of each path group, $mode mode, $corner corner, ns, with the SDC's OCV derates"
puts $report ""
puts $report [format "%-12s %-5s %8s  %s" group check slack "startpoint, endpoint"]

set misses {}
set summary {}
foreach group $required {
    if {$group ni $clocks} {
        lappend misses "$group: no such clock"
    }
}
foreach group [concat $clocks {{path delay} asynchronous {gated clock}}] {
    foreach min_max {max min} check {setup hold} {
        set end [lindex [find_timing_paths -path_group [list $group] -path_delay $min_max \
            -group_path_count 1 -endpoint_path_count 1] 0]
        if {$end eq ""} {
            if {$group in $clocks} {
                puts $report [format "%-12s %-5s %8s  %s" $group $check none "no path"]
            }
            if {$group in $required} {
                lappend misses "$group: no $check path"
            }
            continue
        }
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            lappend misses "$group $check: slack '$slack' not understood"
            continue
        }
        set start [get_full_name [get_property $end startpoint]]
        set endpoint [get_full_name [get_property $end endpoint]]
        puts $report [format "%-12s %-5s %8.3f  %s, %s" $group $check $slack $start $endpoint]
        lappend summary [format "%s %s %.3f" [string map {" " _} $group] $check $slack]
        if {$slack < 0} {
            lappend misses [format "%s %s slack %.3f ns at %s" $group $check $slack $endpoint]
        }

        # Past a latch that borrows, the group's worst path at an edge-triggered endpoint
        if {$check eq "setup" && abs($slack) < 0.0005 && [$end is_latch_check]} {
            foreach other [find_timing_paths -path_group [list $group] -path_delay max \
                -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
                if {![$other is_latch_check]} {
                    puts $report [format "%-12s %-5s %8.3f  %s, %s (past the latches)" $group $check [get_property $other slack] \
                        [get_full_name [get_property $other startpoint]] [get_full_name [get_property $other endpoint]]]
                    break
                }
            }
        }
    }
}

# A latch that borrows reads 0 ns at its data pin, and hides the worst path of its group.
set borrowing {}
foreach pin [all_registers -level_sensitive -data_pins] {
    set end [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$end ne "" && abs([get_property $end slack]) < 0.0005} {
        lappend borrowing [get_full_name $pin]
    }
}

puts $report ""
puts $report "SUMMARY"
if {[llength $borrowing] > 0} {
    puts $report "note: [llength $borrowing] latch data pins borrow and read 0 ns, first: [lindex $borrowing 0]"
}
foreach miss $misses {
    puts $report "MISS $miss"
}
if {[llength $summary] == 0} {
    lappend misses "no path group was timed"
}
if {[llength $misses] == 0} {
    puts $report "groups $mode $corner PASS: [join $summary {, }]"
} else {
    puts $report "groups $mode $corner FAIL: [llength $misses] misses, first: [lindex $misses 0]"
}
close $report
