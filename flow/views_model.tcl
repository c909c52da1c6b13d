foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
read_sdc $::env(VIEWS_SDC)

# Parasitics come after the SDC, since a load set later is not timed with them.
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

# The timer writes the model without the SDC's derates, so the figures below put them in.
write_timing_model -library_name $::env(VIEWS_TOP)_$::env(VIEWS_CORNER) -cell_name $::env(VIEWS_TOP) $::env(VIEWS_OUT)

set figures [open $::env(VIEWS_ARCS) w]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# OUTPUT ARCS
# The model leaves out paths launched by generated clocks, so the delay from the clk_core pin
# to clk_out and to each log output is measured here, at the SDC's 10 pF, late and early.
proc launch_delay {port transition min_max} {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set worst ""
    set iterator [$vertex path_iterator $transition $min_max]
    while {[$iterator has_next]} {
        set path [$iterator next]

        # The tag names the launching clock and its edge, whose time comes off the arrival.
        if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v])} [$path tag] -> clock edge]} {
            continue
        }
        set waveform [[get_clocks $clock] waveform]
        set launch [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
        set delay [expr {[sta::time_sta_ui [$path arrival]] - $launch}]
        if {$worst eq "" || ($min_max eq "max" ? $delay > $worst : $delay < $worst)} {
            set worst $delay
        }
    }
    $iterator finish
    if {$worst eq ""} {
        error "no arrival at [get_full_name $port] ($transition, $min_max)"
    }
    list $worst [sta::time_sta_ui [$vertex slew $transition $min_max]]
}

set output_ports [get_ports {clk_out log_data* log_valid site_fail* spi_miso}]
foreach port $output_ports {
    foreach transition {rise fall} {
        foreach min_max {max min} {
            puts $figures [format "arc %s %s %s %.5f %.5f" [get_full_name $port] $transition $min_max \
                {*}[launch_delay $port $transition $min_max]]
        }
    }
}

# CHECKS AT THE INPUTS
# Worst slack of each input's setup and hold checks, by capturing clock edge and data
# transition, with and without the derates. Their difference goes onto the model's checks.
set input_ports [all_inputs -no_clocks]

proc input_slacks {ports derates figures} {
    foreach port $ports {
        foreach transition {rise fall} {
            foreach min_max {max min} {
                set worst [dict create]
                foreach end [find_timing_paths -${transition}_from $port -path_delay $min_max \
                                 -group_path_count 100000 -endpoint_path_count 1] {
                    set edge [$end target_clk_edge]
                    if {[$end is_unconstrained] || $edge eq "NULL"} {
                        continue
                    }
                    set key [list [get_name [$edge clock]] [$edge transition]]
                    set slack [sta::time_sta_ui [$end slack]]
                    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
                        dict set worst $key $slack
                    }
                }
                set check [expr {$min_max eq "max" ? "setup" : "hold"}]
                dict for {key slack} $worst {
                    puts $figures [format "slack %s %s %s %s %s %s %.5f" [get_full_name $port] $check {*}$key \
                        $transition $derates $slack]
                }
            }
        }
    }
}

input_slacks $input_ports derated $figures

unset_timing_derate
input_slacks $input_ports plain $figures

# spi_miso is measured once more without derates, so that the script can hold the
# measurement to the model's own arc, which the timer takes from the same paths.
puts $figures [format "plain spi_miso rise max %.5f" [lindex [launch_delay [get_ports spi_miso] rise max] 0]]
close $figures
