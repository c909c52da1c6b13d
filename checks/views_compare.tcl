source [file join [file dirname [info script]] views_wrapper.tcl]

foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}
set side $::env(VIEWS_SIDE)
set top $::env(VIEWS_TOP)
set lane_pins {rx0_data[0] rx0_data[1] rx0_data[2] rx0_data[3] rx0_data[4] rx0_data[5] rx0_data[6] rx0_data[7]}
set log_pins {log_valid site_fail[0] site_fail[1] site_fail[2] site_fail[3]}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend log_pins "log_data\[$bit\]"
}

# DESIGN
# The flat side is the routed netlist with its parasitics and the whole func SDC, as sign-off
# times it. The model side holds the chip as one cell and gets the same constraints at the
# ports, with the same drivers and loads.
if {$side eq "flat"} {
    read_verilog $::env(VIEWS_NETLIST)
    link_design $top
    read_sdc $::env(VIEWS_SDC)
    read_spef $::env(VIEWS_SPEF)
    set prefix ""
} else {
    read_liberty $::env(VIEWS_MODEL)
    write_wrapper $::env(VIEWS_NETLIST) $top $::env(VIEWS_WRAPPER)
    read_verilog $::env(VIEWS_WRAPPER)
    link_design views_top
    create_clock -name clk_core -period 8.696 [get_ports clk_core]
    create_clock -name clk_rx0 -period 10.0 [get_ports clk_rx0]
    set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
    set_clock_uncertainty -setup 0.30 [get_clocks clk_rx0]
    set_clock_uncertainty -hold 0.05 [all_clocks]
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
    set_load 10.0 [all_outputs]
    set_input_delay -clock clk_rx0 -max 1.2 [get_ports rx0_data*]
    set_input_delay -clock clk_rx0 -min -1.2 [get_ports rx0_data*]

    # The model's arcs carry no derate, so the model gets the sign-off derates as any
    # consumer of it would.
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
}
set_propagated_clock [all_clocks]

# Worst path of one kind at a port, as {slack offset} in ns, where the offset is the data
# arrival against the capturing clock's arrival, before uncertainty and pessimism removal;
# "" where the side has no such path.
proc worst {direction port min_max} {
    set ends [find_timing_paths -$direction [get_ports $port] -path_delay $min_max -group_path_count 1]
    set end [lindex $ends 0]
    if {$end eq "" || [$end is_unconstrained]} {
        return ""
    }
    set slack [sta::time_sta_ui [$end slack]]
    set edge [$end target_clk_edge]
    if {$edge eq "NULL"} {
        return [list $slack ""]
    }
    list $slack [sta::time_sta_ui [expr {[$end data_arrival_time] - [$edge time] - [$end target_clk_delay]}]]
}

# Worst arrival at a port of one transition, as the delay from the edge of clk_core that
# launched it, in ns; "" where the port has no arrival.
proc arrival {port transition min_max} {
    set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
    set worst ""
    set iterator [$vertex path_iterator $transition $min_max]
    while {[$iterator has_next]} {
        set path [$iterator next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v])} [$path tag] -> clock edge]} {
            continue
        }
        set launch [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] [expr {$edge eq "^" ? 0 : 1}]]]
        set delay [expr {[sta::time_sta_ui [$path arrival]] - $launch}]
        if {$worst eq "" || ($min_max eq "max" ? $delay > $worst : $delay < $worst)} {
            set worst $delay
        }
    }
    $iterator finish
    return $worst
}

set results [dict create]
foreach port $lane_pins {
    dict set results $port setup [worst from $port max]
    dict set results $port hold [worst from $port min]
}

# Output window of each log pin against the rising edge of clk_out, as {early late} in ns.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set clock_late [arrival clk_out rise max]
set clock_early [arrival clk_out rise min]
foreach port $log_pins {
    set late ""
    set early ""
    foreach transition {rise fall} {
        set value [arrival $port $transition max]
        if {$value ne "" && $clock_late ne "" && ($late eq "" || $value - $clock_late > $late)} {
            set late [expr {$value - $clock_late}]
        }
        set value [arrival $port $transition min]
        if {$value ne "" && $clock_early ne "" && ($early eq "" || $value - $clock_early < $early)} {
            set early [expr {$value - $clock_early}]
        }
    }
    dict set results $port window [list $early $late]
}
set out [open $::env(VIEWS_RESULTS) w]
puts $out $results
close $out

if {$side eq "flat"} {
    set report [open $::env(CHECK_REPORT) w]
    puts $report "views compare flat PASS: [dict size $results] pins timed"
    close $report
    exit 0
}

# TABLES
# Printed by the model side, against the flat side's results.
set file [open $::env(VIEWS_FLAT_RESULTS)]
set flat [read $file]
close $file
set report [open $::env(CHECK_REPORT) w]
set missing {}
set largest 0
set largest_pin ""

proc ps {value} {
    if {$value eq ""} {
        return "-"
    }
    format %.0f [expr {$value * 1000}]
}

puts $report "LANE rx0 AT THE PINS (slow corner, func constraints, slack in ps)"
puts $report [format "%-14s %8s %8s %8s %8s %8s %8s" pin setup_flat model diff hold_flat model diff]
foreach port $lane_pins {
    set row {}
    foreach check {setup hold} {
        set flat_slack [lindex [dict get $flat $port $check] 0]
        set model_slack [lindex [dict get $results $port $check] 0]
        if {$flat_slack eq ""} {
            lappend missing "$port $check on the flat side"
        }
        if {$model_slack eq ""} {
            lappend missing "$port $check in the model"
        }
        set diff ""
        if {$flat_slack ne "" && $model_slack ne ""} {
            set diff [expr {$model_slack - $flat_slack}]
            if {abs($diff) > $largest} {
                set largest [expr {abs($diff)}]
                set largest_pin "$port $check"
            }
        }
        lappend row [ps $flat_slack] [ps $model_slack] [ps $diff]
    }
    puts $report [format "%-14s %8s %8s %8s %8s %8s %8s" $port {*}$row]
}

puts $report ""
puts $report "LOG PORT WINDOW AGAINST CLK_OUT RISING (slow corner, 10 pF, output arrival minus clk_out arrival in ps)"
puts $report [format "%-14s %8s %8s %8s %8s %8s %8s" pin early_flat model diff late_flat model diff]
set largest_window 0
set largest_window_pin ""
foreach port $log_pins {
    set row {}
    foreach index {0 1} side {early late} {
        set flat_value [lindex [dict get $flat $port window] $index]
        set model_value [lindex [dict get $results $port window] $index]
        if {$flat_value eq ""} {
            lappend missing "$port $side window on the flat side"
        }
        if {$model_value eq ""} {
            lappend missing "$port $side window in the model"
        }
        set diff ""
        if {$flat_value ne "" && $model_value ne ""} {
            set diff [expr {$model_value - $flat_value}]
            if {abs($diff) >= $largest_window} {
                set largest_window [expr {abs($diff)}]
                set largest_window_pin "$port $side"
            }
        }
        lappend row [ps $flat_value] [ps $model_value] [ps $diff]
    }
    puts $report [format "%-14s %8s %8s %8s %8s %8s %8s" $port {*}$row]
}

set limit $::env(VIEWS_WINDOW_LIMIT)
if {[llength $missing] > 0} {
    puts $report "views compare FAIL: [llength $missing] results missing, first: [lindex $missing 0]"
} elseif {$largest_window > $limit} {
    puts $report "views compare FAIL: window of $largest_window_pin differs by [ps $largest_window] ps, over [ps $limit] ps"
} else {
    puts $report "views compare PASS: rx0 lane compared on [llength $lane_pins] pins, largest slack difference [ps $largest] ps ($largest_pin), log port window compared on [llength $log_pins] pins, largest difference [ps $largest_window] ps ($largest_window_pin) within [ps $limit] ps"
}
close $report
