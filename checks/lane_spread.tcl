source [file join [file dirname [info script]] timing_load.tcl]
read_parasitics

# LANES
set spread_limit 0.8
set lanes {
    rx0 clk_rx0 8
    rx1 clk_rx1 8
    rx2 clk_rx2 8
    seq clk_seq 4
}

# Each data bit and edge is taken from its pad to the D pin of every register that the lane
# clock captures it in. The clock's delay is taken from its pad to that register's clock pin.
set worst_spread 0.0
set worst_lane ""
foreach {lane clock width} $lanes {
    # The scan lockup latches on a lane clock take a lane pin too, but only in shift.
    array unset capture_pins
    foreach pin [all_registers -clock $clock -edge_triggered -data_pins] {
        set capture_pins([get_full_name $pin]) 1
    }
    set offsets {}
    for {set bit 0} {$bit < $width} {incr bit} {
        set port "${lane}_data\[$bit\]"
        foreach edge {rise fall} {
            set captures 0
            set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay max \
                -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint]
            foreach end $ends {
                set endpoint [get_property $end endpoint]
                if {[get_name [get_property $end endpoint_clock]] ne $clock
                    || [get_property $endpoint lib_pin_name] ne "D"
                    || ![info exists capture_pins([get_full_name $endpoint])]} {
                    continue
                }
                set points [get_property $end points]
                set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                set capture [clock_latency [get_property $end endpoint_clock_pin]]
                if {$capture eq "" || [lindex $capture 1] ne $clock} {
                    miss "$port $edge: no $clock edge reaches [get_full_name $endpoint]"
                    continue
                }
                lappend offsets [list [expr {$data - [lindex $capture 0]}] "$port $edge" $data [lindex $capture 0]]
                incr captures
            }
            if {$captures == 0} {
                miss "$port $edge: no register captures it in $clock"
            }
        }
    }
    if {[llength $offsets] == 0} {
        continue
    }
    set offsets [lsort -real -index 0 $offsets]
    lassign [lindex $offsets 0] lowest lowest_what lowest_data lowest_clock
    lassign [lindex $offsets end] highest highest_what highest_data highest_clock
    set spread [expr {$highest - $lowest}]
    note [format "%s: spread %.3f ns; data minus clock %.3f (%s, %.3f - %.3f) to %.3f (%s, %.3f - %.3f)" \
        $lane $spread $lowest $lowest_what $lowest_data $lowest_clock \
        $highest $highest_what $highest_data $highest_clock]
    if {$spread > $spread_limit} {
        miss [format "%s: spread %.3f ns over %.1f ns, from %s to %s" $lane $spread $spread_limit $lowest_what $highest_what]
    }
    if {$spread >= $worst_spread} {
        set worst_spread $spread
        set worst_lane $lane
    }
}

verdict lane_spread [format "worst spread %.3f ns (%s), limit %.1f ns" $worst_spread $worst_lane $spread_limit]
