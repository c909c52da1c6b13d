foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
read_sdc $::env(VIEWS_SDC)

# Parasitics come after the SDC, since a load set later is not timed with them.
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEWS_TOP)_$::env(VIEWS_CORNER) -cell_name $::env(VIEWS_TOP) $::env(VIEWS_OUT)

# ARCS OF THE LOG PORT
# The model leaves out paths launched by generated clocks, so the delay from the clk_core pin
# to clk_out and to each log output is measured here, at the SDC's 10 pF, and inserted by the
# post-processing script. The derates are taken off first, because the model's own arcs carry
# none. spi_miso is measured as well, so that the script can hold the figures to the model's
# own arc.
unset_timing_derate
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set figures [open $::env(VIEWS_ARCS) w]
foreach port [get_ports {clk_out log_data* log_valid site_fail* spi_miso}] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach transition {rise fall} {
        foreach min_max {max min} {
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
            set slew [sta::time_sta_ui [$vertex slew $transition $min_max]]
            puts $figures [format "%s %s %s %.5f %.5f" [get_full_name $port] $transition $min_max $worst $slew]
        }
    }
}
close $figures
