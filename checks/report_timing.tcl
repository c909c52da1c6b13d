# LIBRARIES
set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(REPORT_CORNER)
set corner_views [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C $::env(LOG_SRAM)_slow_1p08V_125C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C $::env(LOG_SRAM)_fast_1p32V_m55C]]
foreach folder {sg13g2_stdcell sg13g2_io sg13g2_sram} view [dict get $corner_views $corner] {
    read_liberty $libraries/$folder/lib/$view.lib
}

# DESIGN
read_verilog $::env(REPORT_NETLIST)
link_design collagen_chip
foreach sdc $::env(REPORT_SDC) {
    read_sdc $sdc
}

set board_load 10.0
set log_outputs {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend log_outputs "log_data\[$bit\]"
}
lappend log_outputs log_valid site_fail\[0\] site_fail\[1\] site_fail\[2\] site_fail\[3\]
set_load $board_load [get_ports [concat $log_outputs clk_out]]

# PARASITICS
read_spef $::env(REPORT_SPEF)
set_propagated_clock [all_clocks]

# Delays in an SDF file, where one is given, stand in for those of the cells that it names.
if {[info exists ::env(REPORT_SDF)] && $::env(REPORT_SDF) ne ""} {
    read_sdf $::env(REPORT_SDF)
}

# Only the nets between a bond pad and its pad cell may lack parasitics, since the bond pad's
# own metal is their wire and the pad cell's Liberty models the pad pin.
proc bond_pad_net {net} {
    if {$net eq "NULL" || [llength [get_ports -quiet -of_objects $net]] != 1} {
        return 0
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_property [$pin instance] ref_name]
        if {$cell ne "bondpad_70x70" && !([regexp {^sg13g2_IOPad} $cell] && [$pin port_name] eq "pad")} {
            return 0
        }
    }
    return 1
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set section ""
set unannotated {}
foreach line $annotation {
    set line [string trim $line]
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} {
        set section $kind
        continue
    }
    if {$line eq "" || $section eq ""} {
        continue
    }
    set net NULL
    set port [get_ports -quiet $line]
    set pin [get_pins -quiet $line]
    if {$port ne ""} {
        set net [[[sta::get_port_pin $port] term] net]
    } elseif {[llength $pin] == 1} {
        set net [$pin net]
    }
    if {$section eq "unannotated" && [bond_pad_net $net]} {
        continue
    }
    # An output on no net (a spare cell's), or a tie cell's on a net that a metal ECO left
    # without a load, has no wire to extract.
    if {$section eq "unannotated" && [llength $pin] == 1
        && ($net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] == 1)} {
        continue
    }
    lappend unannotated "$section $line"
}
if {$section ne "partially unannotated"} {
    lappend unannotated "the parasitic annotation report was not understood"
}

sta::redirect_string_begin
report_worst_slack -max
report_worst_slack -min
sta::redirect_string_end

# LOG HOLD
# log_hold is timed first, with the SDC's OCV derates, as sign-off times it.
set hold_paths ""
set hold_summary {}
set hold_misses {}
foreach min_max {max min} check {setup hold} {
    set end [lindex [find_timing_paths -from [get_ports log_hold] -path_delay $min_max] 0]
    if {$end eq "" || [get_name [get_property $end startpoint_clock]] ne "clk_out"} {
        lappend hold_misses "log_hold: no $check path from the pin timed against clk_out"
        continue
    }
    set slack [get_property $end slack]
    lappend hold_summary [format "log_hold %s slack %+.3f ns at %s" $check $slack [get_full_name [get_property $end endpoint]]]
    if {$slack < 0} {
        lappend hold_misses [format "log_hold %s slack %+.3f ns" $check $slack]
    }
    sta::redirect_string_begin
    report_checks -from [get_ports log_hold] -path_delay $min_max -format full_clock_expanded -digits 3
    append hold_paths [sta::redirect_string_end]
}
set hold_paths [string trimright $hold_paths]

# Skew, spread and insertion are the layout's own delays, as the checks take them.
unset_timing_derate

# REPORTS
proc open_report {name title} {
    set file [open [file join $::env(REPORT_DIR) ${name}_$::corner.rpt] w]
    puts $file $title
    puts $file ""
    if {[llength $::unannotated] > 0} {
        puts $file "MISS [llength $::unannotated] drivers without parasitics, first: [lindex $::unannotated 0]"
    }
    return $file
}

proc close_report {file name misses summary} {
    set misses [concat $::unannotated $misses]
    if {[llength $misses] == 0} {
        puts $file "$name $::corner PASS: $summary"
    } else {
        puts $file "$name $::corner FAIL: [llength $misses] misses, first: [lindex $misses 0]"
    }
    close $file
}

proc rising_arrival {pin min_max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
    expr {$path eq "NULL" ? "" : $path}
}

# Delay of the clock edge that reaches PIN rising, from the clock's source, as {delay_ns
# source_name source_edge}. A falling-edge capture shows as the source's falling edge.
proc clock_latency {pin {min_max max}} {
    set path [rising_arrival $pin $min_max]
    if {$path eq ""} {
        return ""
    }
    set start [$path start_path]
    list [sta::time_sta_ui [expr {[$path arrival] - [$start arrival]}]] [get_full_name [$start pin]] [$start edge]
}

# LANES
set spread_limit 0.8
set lanes {
    rx0 clk_rx0 8
    rx1 clk_rx1 8
    rx2 clk_rx2 8
    seq clk_seq 4
}

set report [open_report lane_skew "Lane capture at the $corner corner: delays from the pad pin to the capture register, ns, without OCV"]
puts $report [format "%-5s %-13s %-5s %-40s %7s %7s %11s" lane pin edge "capture pin" data clock data-clock]
set misses {}
set summary {}
set worst_spread 0.0
set worst_lane ""
foreach {lane clock width} $lanes {
    # Lockup latches on the lane clock take a lane pin only in shift, so edge-triggered
    # registers alone are captures.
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
                    lappend misses "$port $edge: no $clock edge reaches [get_full_name $endpoint]"
                    continue
                }
                set offset [expr {$data - [lindex $capture 0]}]
                lappend offsets [list $offset "$port $edge"]
                puts $report [format "%-5s %-13s %-5s %-40s %7.3f %7.3f %11.3f" \
                    $lane $port $edge [get_full_name $endpoint] $data [lindex $capture 0] $offset]
                incr captures
            }
            if {$captures == 0} {
                lappend misses "$port $edge: no register captures it in $clock"
                puts $report "MISS [lindex $misses end]"
            }
        }
    }
    if {[llength $offsets] == 0} {
        lappend misses "$lane: no data bit is captured"
        continue
    }
    set offsets [lsort -real -index 0 $offsets]
    lassign [lindex $offsets 0] lowest lowest_what
    lassign [lindex $offsets end] highest highest_what
    set spread [expr {$highest - $lowest}]
    lappend summary [format "%s: spread %.3f ns, data minus clock %.3f (%s) to %.3f (%s)" \
        $lane $spread $lowest $lowest_what $highest $highest_what]
    if {$spread > $spread_limit} {
        lappend misses [format "%s: spread %.3f ns over %.1f ns" $lane $spread $spread_limit]
    }
    if {$spread >= $worst_spread} {
        set worst_spread $spread
        set worst_lane $lane
    }
}

puts $report ""
puts $report "SUMMARY (spread limit $spread_limit ns in every lane)"
foreach line [concat $summary [lmap miss $misses {string cat "MISS " $miss}]] {
    puts $report $line
}
close_report $report lane_skew $misses [format "worst spread %.3f ns (%s), limit %.1f ns" $worst_spread $worst_lane $spread_limit]

# OUTPUTS
# Times are taken from the clk_div edge at its source pin, late against late and early against
# early, as the output skew check takes them.
set window 1.0
set report [open_report output_skew "Log outputs at the $corner corner against clk_out at the pin, $board_load pF on every pin, ns, without OCV"]
set misses {}
set source [lindex [get_property [get_clocks clk_div] sources] 0]
set timed 1
foreach min_max {max min} {
    set source_path($min_max) [rising_arrival $source $min_max]
    set clock_path [rising_arrival [sta::get_port_pin [get_ports clk_out]] $min_max]
    if {$source_path($min_max) eq "" || $clock_path eq ""} {
        lappend misses "no clk_div edge reaches clk_out"
        set timed 0
        break
    }
    set clock_arrival($min_max) [sta::time_sta_ui [expr {[$clock_path arrival] - [$source_path($min_max) arrival]}]]
}

set worst ""
if {$timed} {
    puts $report [format "clk_out at its pin: %.3f ns late, %.3f ns early after the clk_div edge at %s" \
        $clock_arrival(max) $clock_arrival(min) [get_full_name $source]]
    puts $report ""
    puts $report [format "%-13s %-5s %9s %9s %9s %9s %9s %9s" pin edge "data late" "clk late" "skew" "data early" "clk early" "skew"]
    foreach output $log_outputs {
        foreach edge {rise fall} {
            set row [list $output $edge]
            foreach min_max {max min} {
                set end [lindex [find_timing_paths -${edge}_to [get_ports $output] -path_delay $min_max] 0]
                if {$end eq "" || [get_name [$end target_clk]] ne "clk_out"
                    || [get_name [get_property $end startpoint_clock]] ne "clk_div"} {
                    lappend misses "$output $edge: no path from clk_div to the pin"
                    lappend row "" "" ""
                    continue
                }
                set data [sta::time_sta_ui [expr {[$end data_arrival_time] - [$source_path($min_max) arrival]}]]
                set skew [expr {$data - $clock_arrival($min_max)}]
                set timing [expr {$min_max eq "max" ? "late" : "early"}]
                lappend row [format %.3f $data] [format %.3f $clock_arrival($min_max)] [format %+.3f $skew]
                if {abs($skew) > $window} {
                    lappend misses [format "%s %s %s: %+.3f ns from clk_out" $output $edge $timing $skew]
                }
                if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
                    set worst [list $skew "$output $edge $timing"]
                }
                lappend skews($output) [list $skew "$edge $timing"]
            }
            puts $report [format "%-13s %-5s %9s %9s %9s %9s %9s %9s" {*}$row]
        }
    }
}

puts $report ""
puts $report "log_hold at the $corner corner, with the SDC's input delays against clk_out at the pin and its OCV derates"
puts $report $hold_paths
set misses [concat $misses $hold_misses]

puts $report ""
puts $report "SUMMARY (window +/-$window ns at every log output pin; log_hold slacks must not be negative)"
if {$worst ne ""} {
    set ranked {}
    foreach output $log_outputs {
        if {[info exists skews($output)]} {
            lappend ranked [concat [lindex [lsort -real -decreasing -index 0 [lmap item $skews($output) {
                list [expr {abs([lindex $item 0])}] [lindex $item 0] [lindex $item 1]
            }]] 0] $output]
        }
    }
    foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 2] {
        puts $report [format "%-13s %+.3f ns (%s)" [lindex $item 3] [lindex $item 1] [lindex $item 2]]
    }
}
foreach line [concat $hold_summary [lmap miss $misses {string cat "MISS " $miss}]] {
    puts $report $line
}
if {$worst eq ""} {
    set worst {0 none}
    lappend misses "no log output was timed"
}
close_report $report output_skew $misses [format "worst skew %+.3f ns (%s), window +/-%.1f ns; %s" \
    {*}$worst $window [join [lmap line $hold_summary {lrange $line 0 3}] ", "]]

# CLOCKS
# Insertion runs from the clock's source (the pad pin, or for clk_div the divider's clock mux)
# to the sink's clock pin. Skew is taken among the sinks of one source edge.
set insertion_limit 3.5
set skew_limits {clk_core 0.6 clk_rx0 0.5 clk_rx1 0.5 clk_rx2 0.5 clk_seq 0.5 clk_div ""}
set report [open_report clock_tree "Clock insertion delay and skew at the $corner corner, func mode, ns, without OCV"]
set misses {}
foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
        lappend sinks([get_name $clock]) $pin
    }
}
puts $report [format "%-9s %-8s %6s %9s %9s %7s  %s" clock edge sinks earliest latest skew "earliest pin, latest pin"]
set summary {}
set insertions {}
foreach {clock skew_limit} $skew_limits {
    if {![info exists sinks($clock)]} {
        lappend misses "$clock reaches no register"
        continue
    }
    array unset edges
    foreach pin $sinks($clock) {
        set latency [clock_latency $pin]
        if {$latency eq "" || [lindex $latency 1] ne [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]} {
            continue
        }
        lappend edges([lindex $latency 2]) [list [lindex $latency 0] [get_full_name $pin]]
    }
    set earliest_all ""
    set latest_all ""
    set skew_all 0.0
    foreach edge [lsort [array names edges]] {
        set delays [lsort -real -index 0 $edges($edge)]
        lassign [lindex $delays 0] earliest earliest_pin
        lassign [lindex $delays end] latest latest_pin
        set skew [expr {$latest - $earliest}]
        set direction [expr {$edge eq "^" ? "rising" : "falling"}]
        puts $report [format "%-9s %-8s %6d %9.3f %9.3f %7.3f  %s, %s" \
            $clock $direction [llength $delays] $earliest $latest $skew $earliest_pin $latest_pin]
        set earliest_all [expr {$earliest_all eq "" ? $earliest : min($earliest_all, $earliest)}]
        set latest_all [expr {$latest_all eq "" ? $latest : max($latest_all, $latest)}]
        set skew_all [expr {max($skew_all, $skew)}]
        if {$skew_limit ne "" && $latest > $insertion_limit} {
            lappend misses [format "%s %s edge: insertion %.3f ns over %.1f ns" $clock $direction $latest $insertion_limit]
        }
        if {$skew_limit ne "" && $skew > $skew_limit} {
            lappend misses [format "%s %s edge: skew %.3f ns over %.1f ns" $clock $direction $skew $skew_limit]
        }
    }
    if {$latest_all eq ""} {
        lappend misses "$clock: no sink is timed from its source"
        continue
    }
    set limits [expr {$skew_limit eq "" ? "no limit" : "limits $insertion_limit and $skew_limit"}]
    lappend summary [format "%-9s insertion %.3f to %.3f ns, skew %.3f ns (%s)" $clock $earliest_all $latest_all $skew_all $limits]
    lappend insertions [format "%s %.2f/%.2f" $clock $latest_all $skew_all]
}

puts $report ""
puts $report "SUMMARY (insertion at most $insertion_limit ns; skew at most 0.6 ns for clk_core and 0.5 ns for each lane clock, per source edge)"
foreach line [concat $summary [lmap miss $misses {string cat "MISS " $miss}]] {
    puts $report $line
}
close_report $report clock_tree $misses "insertion/skew [join $insertions {, }] ns"
