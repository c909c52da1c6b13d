source [file join [file dirname [info script]] timing_load.tcl]

# LOADS
set board_load 10.0
set outputs {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend outputs "log_data\[$bit\]"
}
lappend outputs log_valid site_fail\[0\] site_fail\[1\] site_fail\[2\] site_fail\[3\]
set_load $board_load [get_ports [concat $outputs clk_out]]
read_parasitics

# CLOCK
# Times are taken from the clk_div edge at its source pin, late and early alike.
set window 1.0
set source [lindex [get_property [get_clocks clk_div] sources] 0]
set source_name [get_full_name $source]
foreach min_max {max min} {
    set source_path($min_max) [rising_arrival $source $min_max]
    set clock_path [rising_arrival [sta::get_port_pin [get_ports clk_out]] $min_max]
    if {$source_path($min_max) eq "" || $clock_path eq ""} {
        miss "no clk_div edge reaches clk_out"
        verdict output_skew "not timed"
    }
    set clock_arrival($min_max) [sta::time_sta_ui [expr {[$clock_path arrival] - [$source_path($min_max) arrival]}]]
}
note [format "clk_out: %.3f ns late, %.3f ns early from the clk_div source %s, %.0f pF on every pin" \
    $clock_arrival(max) $clock_arrival(min) $source_name $board_load]

# OUTPUTS
# A pin's skew is its data time minus clk_out's, for both data edges, late against late and
# early against early.
note "pin             rise late  rise early  fall late  fall early  (skew to clk_out, ns)"
set worst ""
foreach output $outputs {
    set skews {}
    foreach edge {rise fall} {
        foreach min_max {max min} {
            set end [lindex [find_timing_paths -${edge}_to [get_ports $output] -path_delay $min_max] 0]
            if {$end eq "" || [get_name [$end target_clk]] ne "clk_out"
                || [get_name [get_property $end startpoint_clock]] ne "clk_div"} {
                miss "$output $edge: no path from clk_div to the pin"
                lappend skews ""
                continue
            }
            set data [sta::time_sta_ui [expr {[$end data_arrival_time] - [$source_path($min_max) arrival]}]]
            set skew [expr {$data - $clock_arrival($min_max)}]
            lappend skews [format %+.3f $skew]
            if {abs($skew) > $window} {
                miss [format "%s %s: %+.3f ns from clk_out" $output $edge $skew]
            }
            if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
                set worst [list $skew "$output $edge [expr {$min_max eq {max} ? {late} : {early}}]"]
            }
        }
    }
    note [format "%-15s %9s  %10s  %9s  %10s" $output {*}$skews]
}

if {$worst eq ""} {
    miss "no output was timed"
    set worst {0 none}
}
verdict output_skew [format "worst skew %+.3f ns (%s), window +/-%.1f ns" {*}$worst $window]
