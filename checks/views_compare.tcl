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

    # The model has no arc to clk_out, so the forwarded clock can only be created where the
    # chip's clock enters, which leaves the log outputs without a reference.
    set log_outputs [get_ports {log_data* log_valid site_fail*}]
    set_output_delay -clock clk_core -max -1.0 $log_outputs
    set_output_delay -clock clk_core -min 1.0 $log_outputs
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

set results [dict create]
foreach port $lane_pins {
    dict set results $port setup [worst from $port max]
    dict set results $port hold [worst from $port min]
}
foreach port $log_pins {
    dict set results $port setup [worst to $port max]
    dict set results $port hold [worst to $port min]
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
puts $report "LOG PORT AT THE PINS (slow corner, 10 pF, data against clk_out in ps, slack in ps)"
puts $report [format "%-14s %8s %8s %8s %8s %8s" pin early_flat late_flat setup_slk hold_slk model]
foreach port $log_pins {
    lassign [dict get $flat $port setup] setup_slack late
    lassign [dict get $flat $port hold] hold_slack early
    if {$late eq "" || $early eq ""} {
        lappend missing "$port window on the flat side"
    }
    set model [expr {[dict get $results $port setup] eq "" ? "no arc" : "arc"}]
    puts $report [format "%-14s %8s %8s %8s %8s %8s" $port [ps $early] [ps $late] [ps $setup_slack] [ps $hold_slack] $model]
}


set window_low ""
set window_high ""
foreach port $log_pins {
    set late [lindex [dict get $flat $port setup] 1]
    set early [lindex [dict get $flat $port hold] 1]
    if {$late eq "" || $early eq ""} {
        continue
    }
    if {$window_high eq "" || $late > $window_high} {
        set window_high $late
    }
    if {$window_low eq "" || $early < $window_low} {
        set window_low $early
    }
}
if {$window_low ne ""} {
    puts $report "flat window of the log port against clk_out: [ps $window_low] to [ps $window_high] ps"
}

if {[llength $missing] > 0} {
    puts $report "views compare FAIL: [llength $missing] results missing, first: [lindex $missing 0]"
} else {
    puts $report "views compare PASS: rx0 lane compared on [llength $lane_pins] pins, largest slack difference [ps $largest] ps ($largest_pin), log port has no arc in the model"
}
close $report
