source [file join [file dirname [info script]] views_wrapper.tcl]

foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}
set side $::env(VIEWS_SIDE)
set top $::env(VIEWS_TOP)
set corner $::env(VIEWS_CORNER)
set lanes {clk_rx0 rx0_data clk_rx1 rx1_data clk_rx2 rx2_data clk_seq seq_data}
set log_pins {log_valid site_fail[0] site_fail[1] site_fail[2] site_fail[3]}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend log_pins "log_data\[$bit\]"
}

# DESIGN
# The flat side is the routed netlist with its parasitics and the whole func SDC, as sign-off
# times it. The model side holds the chip as one cell, its late and early libraries read as
# the maximum and minimum, and gets the same constraints at the ports, with the same drivers
# and loads. The model carries the derates, so none is set there.
if {$side eq "flat"} {
    read_verilog $::env(VIEWS_NETLIST)
    link_design $top
    foreach sdc $::env(VIEWS_SDC) {
        read_sdc $sdc
    }
    read_spef $::env(VIEWS_SPEF)
} else {
    # CORNER OF THE MODELS
    # Both models must be of the corner's nominal voltage and temperature, as its cell library
    # gives them. The slow model read as typical keeps 11 of the 49 pins within their bounds.
    proc nominal {library} {
        set file [open $library]
        set text [read $file 20000]
        close $file
        if {![regexp {\n\s*nom_voltage\s*:\s*([-0-9.]+)} $text -> voltage]
            || ![regexp {\n\s*nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature]} {
            error "$library: no nominal voltage and temperature"
        }
        list [expr {double($voltage)}] [expr {double($temperature)}]
    }
    lassign [nominal [lindex $::env(VIEWS_LIBERTY) 0]] voltage temperature
    foreach kind {late early} model [list $::env(VIEWS_MODEL) $::env(VIEWS_EARLY_MODEL)] {
        lassign [nominal $model] model_voltage model_temperature
        if {abs($model_voltage - $voltage) > 0.001 || abs($model_temperature - $temperature) > 0.01} {
            set report [open $::env(CHECK_REPORT) w]
            puts $report "views compare $corner FAIL: the $kind model is for [format %g $model_voltage] V and\
                [format %g $model_temperature] C, the corner's cells for [format %g $voltage] V and [format %g $temperature] C"
            close $report
            exit 0
        }
    }

    sta::redirect_string_begin
    read_liberty -max $::env(VIEWS_MODEL)
    read_liberty -min $::env(VIEWS_EARLY_MODEL)
    set warnings [string trim [sta::redirect_string_end]]
    if {$warnings ne ""} {
        error "reading the models warned: [lindex [split $warnings \n] 0]"
    }
    write_wrapper $::env(VIEWS_NETLIST) $top $::env(VIEWS_WRAPPER)
    read_verilog $::env(VIEWS_WRAPPER)
    link_design views_top
    create_clock -name clk_core -period 8.696 [get_ports clk_core]
    set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
    foreach {clock data} $lanes {
        create_clock -name $clock -period 10.0 [get_ports $clock]
        set_clock_uncertainty -setup 0.30 [get_clocks $clock]
        set_input_delay -clock $clock -max 1.2 [get_ports $data*]
        set_input_delay -clock $clock -min -1.2 [get_ports $data*]
    }
    set_clock_uncertainty -hold 0.05 [all_clocks]
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
    set_load 10.0 [all_outputs]
}
set_propagated_clock [all_clocks]

set lane_pins {}
foreach {clock data} $lanes {
    lappend lane_pins {*}[lsort -dictionary [lmap port [get_ports $data*] { get_full_name $port }]]
}
if {[llength $lane_pins] == 0} {
    error "no lane data pins"
}

# Worst slack of one kind at a port in ns, "" where the side has no such path.
proc worst {port min_max} {
    set end [lindex [find_timing_paths -from [get_ports $port] -path_delay $min_max -group_path_count 1] 0]
    if {$end eq "" || [$end is_unconstrained]} {
        return ""
    }
    sta::time_sta_ui [$end slack]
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
    dict set results $port setup [worst $port max]
    dict set results $port hold [worst $port min]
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
    puts $report "views compare flat $corner PASS: [dict size $results] pins timed"
    close $report
    exit 0
}

# TABLES
# Printed by the model side, against the flat side's results. A difference over its limit
# passes only where the list of known differences names the pin, check and corner with a cause.
set file [open $::env(VIEWS_FLAT_RESULTS)]
set flat [read $file]
close $file
set known [dict create]
if {$::env(VIEWS_KNOWN) ne ""} {
    set file [open $::env(VIEWS_KNOWN)]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(.+)$} $line -> known_corner known_pin known_check known_limit cause]} {
            error "$::env(VIEWS_KNOWN): line not understood: $line"
        }
        if {$known_corner eq $corner} {
            dict set known "$known_pin $known_check" [list [expr {$known_limit / 1000.0}] $cause]
        }
    }
    close $file
}
set report [open $::env(CHECK_REPORT) w]
set missing {}
set over {}
set explained {}

proc ps {value} {
    if {$value eq ""} {
        return "-"
    }
    format %.0f [expr {$value * 1000}]
}

# Holds one difference to its limit, or to the larger one given with its cause.
proc judge {pin check diff limit} {
    global known over explained
    if {abs($diff) <= $limit} {
        return
    }
    if {[dict exists $known "$pin $check"]} {
        lassign [dict get $known "$pin $check"] allowed cause
        if {abs($diff) <= $allowed} {
            lappend explained "$pin $check [ps $diff] ps: $cause"
            return
        }
    }
    lappend over [list $pin $check $diff $limit]
}

set lane_limit $::env(VIEWS_LANE_LIMIT)
set window_limit $::env(VIEWS_WINDOW_LIMIT)
array set group_worst {}
puts $report "LANE PINS (corner $corner, func constraints, slack in ps)"
puts $report [format "%-14s %8s %8s %8s %8s %8s %8s" pin setup_flat model diff hold_flat model diff]
foreach port $lane_pins {
    set row {}
    regexp {^[a-z0-9_]+} $port group
    foreach check {setup hold} {
        set flat_slack [dict get $flat $port $check]
        set model_slack [dict get $results $port $check]
        if {$flat_slack eq ""} {
            lappend missing "$port $check on the flat side"
        }
        if {$model_slack eq ""} {
            lappend missing "$port $check in the model"
        }
        set diff ""
        if {$flat_slack ne "" && $model_slack ne ""} {
            set diff [expr {$model_slack - $flat_slack}]
            judge $port $check $diff $lane_limit
            if {![info exists group_worst($group)] || abs($diff) > abs([lindex $group_worst($group) 0])} {
                set group_worst($group) [list $diff "$port $check"]
            }
        }
        lappend row [ps $flat_slack] [ps $model_slack] [ps $diff]
    }
    puts $report [format "%-14s %8s %8s %8s %8s %8s %8s" $port {*}$row]
}

puts $report ""
puts $report "LOG PORT WINDOW AGAINST CLK_OUT RISING (corner $corner, 10 pF, output arrival minus clk_out arrival in ps)"
puts $report [format "%-14s %8s %8s %8s %8s %8s %8s" pin early_flat model diff late_flat model diff]
foreach port $log_pins {
    set row {}
    regexp {^[a-z_]+} $port group
    foreach index {0 1} edge {early late} {
        set flat_value [lindex [dict get $flat $port window] $index]
        set model_value [lindex [dict get $results $port window] $index]
        if {$flat_value eq ""} {
            lappend missing "$port $edge window on the flat side"
        }
        if {$model_value eq ""} {
            lappend missing "$port $edge window in the model"
        }
        set diff ""
        if {$flat_value ne "" && $model_value ne ""} {
            set diff [expr {$model_value - $flat_value}]
            judge $port $edge $diff $window_limit
            if {![info exists group_worst($group)] || abs($diff) > abs([lindex $group_worst($group) 0])} {
                set group_worst($group) [list $diff "$port $edge"]
            }
        }
        lappend row [ps $flat_value] [ps $model_value] [ps $diff]
    }
    puts $report [format "%-14s %8s %8s %8s %8s %8s %8s" $port {*}$row]
}

puts $report ""
puts $report "WORST DIFFERENCE PER GROUP (corner $corner, ps)"
foreach group {rx0_data rx1_data rx2_data seq_data log_valid site_fail log_data} {
    if {[info exists group_worst($group)]} {
        puts $report [format "%-10s %6s  %s" $group [ps [lindex $group_worst($group) 0]] [lindex $group_worst($group) 1]]
    }
}
foreach line $explained {
    puts $report "KNOWN $line"
}

if {[llength $missing] > 0} {
    puts $report "views compare $corner FAIL: [llength $missing] results missing, first: [lindex $missing 0]"
} elseif {[llength $over] > 0} {
    foreach item $over {
        lassign $item pin check diff limit
        puts $report "OVER $pin $check differs by [ps [expr {abs($diff)}]] ps, over [ps $limit] ps"
    }
    lassign [lindex $over 0] pin check diff limit
    puts $report "views compare $corner FAIL: [llength $over] differences over their limits, first: $pin $check differs by [ps [expr {abs($diff)}]] ps, over [ps $limit] ps"
} else {
    puts $report "views compare $corner PASS: [llength $lane_pins] lane pins within [ps $lane_limit] ps, [llength $log_pins] log outputs within [ps $window_limit] ps, [llength $explained] known differences"
}
close $report
