source [file join [file dirname [info script]] views_wrapper.tcl]

set report [open $::env(CHECK_REPORT) w]
set misses {}
set corner $::env(VIEWS_CORNER)
set top $::env(VIEWS_TOP)

# MODEL
# The late library is the maximum and its early twin the minimum, with the same arcs.
sta::redirect_string_begin
read_liberty -max $::env(VIEWS_MODEL)
read_liberty -min $::env(VIEWS_EARLY_MODEL)
set warnings [sta::redirect_string_end]
if {[string trim $warnings] ne ""} {
    lappend misses "reading the models warned: [lindex [split [string trim $warnings] \n] 0]"
}
write_wrapper $::env(VIEWS_NETLIST) $top $::env(VIEWS_WRAPPER)
read_verilog $::env(VIEWS_WRAPPER)
link_design views_top
set chip [get_cells u_chip]
set pins [llength [get_pins u_chip/*]]
puts $report "models [join [lmap cell [get_lib_cells */$top] { get_full_name $cell }] { and }], $pins pins linked in place of the netlist's top"

# ARCS
set edges [concat {*}[get_timing_edges -of_objects $chip]]
set types [dict create]
foreach edge $edges {
    dict incr types [$edge role]
}
puts $report "[llength $edges] timing arcs: [join [lmap {type count} $types { format {%s %d} $type $count }] {, }]"

# Each lane data pin must carry setup and hold against its lane clock.
foreach {clock data} {clk_rx0 rx0_data clk_rx1 rx1_data clk_rx2 rx2_data clk_seq seq_data} {
    foreach pin [get_pins u_chip/$data*] {
        set checks [lmap edge [concat {*}[get_timing_edges -from [get_pins u_chip/$clock] -to $pin]] { $edge role }]
        if {[llength [lsearch -all -glob $checks setup*]] == 0 || [llength [lsearch -all -glob $checks hold*]] == 0} {
            lappend misses "no setup and hold from $clock to [get_full_name $pin]"
        }
    }
}

# Every output must carry an arc, and the log port and clk_out one from clk_core, which the
# model's build measures on the generated clocks.
set bare {}
foreach pin [get_pins -filter "direction == output" u_chip/*] {
    set name [get_property $pin lib_pin_name]
    if {[llength [concat {*}[get_timing_edges -to $pin]]] == 0} {
        lappend bare $name
        lappend misses "no arc to $name"
    } elseif {[regexp {^(clk_out|log_data|log_valid|site_fail)} $name]
              && [llength [concat {*}[get_timing_edges -from [get_pins u_chip/clk_core] -to $pin]]] == 0} {
        lappend misses "no arc from clk_core to $name"
    }
}
puts $report "outputs without an arc: [llength $bare] ([join $bare { }])"

if {[llength $misses] > 0} {
    foreach miss $misses {
        puts $report "MISS $miss"
    }
    puts $report "views liberty $corner FAIL: [llength $misses] misses, first: [lindex $misses 0]"
} else {
    puts $report "views liberty $corner PASS: $top read late and early and linked with $pins pins, [llength $edges] arcs, setup and hold on every lane data pin, an arc on every output"
}
close $report
exit [expr {[llength $misses] > 0}]
