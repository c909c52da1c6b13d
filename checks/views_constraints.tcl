foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

set report [open $::env(CHECK_REPORT) w]
set misses {}
set mode $::env(VIEWS_MODE)

# CONSTRAINTS
sta::redirect_string_begin
read_sdc $::env(VIEWS_SDC)
set warnings [string trim [sta::redirect_string_end]]
if {$warnings ne ""} {
    set lines [split $warnings "\n"]
    lappend misses "[llength $lines] warnings reading the SDC, first: [lindex $lines 0]"
}

# CLOCKS
# The clocks must be those that the mode's source SDC creates.
set expected {}
foreach source $::env(VIEWS_SOURCE_SDC) {
    set text [read [set file [open $source]]]
    close $file
    foreach {match name} [regexp -all -inline -line {^\s*create_(?:generated_)?clock\s.*-name\s+(\S+)} $text] {
        lappend expected $name
    }
}
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
puts $report "clocks: [join $clocks { }]"
if {$clocks ne [lsort $expected]} {
    lappend misses "clocks [join $clocks { }] differ from the source's [join [lsort $expected] { }]"
}

# WORST SLACK
# Without parasitics, against the slack that the source SDC gave on the same netlist.
set_propagated_clock [all_clocks]
set slacks [dict create setup [sta::format_time [sta::worst_slack_cmd max] 4] hold [sta::format_time [sta::worst_slack_cmd min] 4]]
set file [open $::env(VIEWS_SLACK)]
set source_slacks [dict create {*}[read $file]]
close $file
foreach check {setup hold} {
    set written [dict get $slacks $check]
    set source [dict get $source_slacks $check]
    puts $report "worst $check slack without parasitics: $written ns, $source ns from the source SDC"
    if {abs($written - $source) > 0.0001} {
        lappend misses "worst $check slack $written ns, against $source ns from the source SDC"
    }
}

if {[llength $misses] > 0} {
    foreach miss $misses {
        puts $report "MISS $miss"
    }
    puts $report "views sdc $mode FAIL: [llength $misses] misses, first: [lindex $misses 0]"
} else {
    puts $report "views sdc $mode PASS: read on the final netlist without a warning, [llength $clocks] clocks, worst slacks equal to the source SDC's"
}
close $report
exit [expr {[llength $misses] > 0}]
