source [file join [file dirname [info script]] timing_load.tcl]

# LOADS
set board_load 10.0
set site_ports [get_ports {site_fail[*]}]
set_load $board_load $site_ports
read_parasitics

# The bench counts core cycles from a lane clock's capture edge to a site_fail change, both at
# the pins and with no delay inside the chip. The lane side moves on by its own edges and meets
# clk_core only where the write pointer enters the synchronizer, and clk_core and clk_div are one
# synchronous family. The layout therefore adds two terms to the bench's figure:
#   entry = lane clock pin to the synchronizer's D pin through the lane tree and the pointer
#           register, plus the synchronizer's setup, minus clk_core from its pin to the
#           synchronizer's clock pin (the core edge that samples the pointer comes that late);
#   exit  = clk_core pin through the divider and the clk_div tree to a site_fail register, its
#           clock-to-output and the pad into the board load, to the site_fail pin.
# Late arrivals are taken against the early core clock, so that both terms are upper bounds.

# Latest arrival at PIN for either edge, as {arrival_ns start_pin}, or "" where none arrives.
proc latest_arrival {pin} {
    set latest ""
    foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
        if {$path eq "NULL"} {
            continue
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name [[$path start_path] pin]]]
        }
    }
    return $latest
}

# Arrival of a clock's rising edge at its own port, where its edge is taken to be at the pin.
proc port_edge {clock min_max} {
    set path [rising_arrival [sta::get_port_pin [get_ports $clock]] $min_max]
    if {$path eq ""} {
        miss "no $clock edge arrives at its port"
        verdict latency_pins "not timed"
    }
    sta::time_sta_ui [$path arrival]
}

set core_pin_late [port_edge clk_core max]
set core_pin_early [port_edge clk_core min]

# ENTRY
set lanes {rx0 clk_rx0 rx1 clk_rx1 rx2 clk_rx2 seq clk_seq}
set entry ""
foreach {lane clock} $lanes {
    set lane_pin [port_edge $clock max]
    set lane_entry ""
    set flops [get_cells -quiet "*u_$lane.u_write_sync.stage1*"]
    foreach flop $flops {
        set name [get_full_name $flop]
        set data_pin [get_pins -of_objects $flop -filter "lib_pin_name == D"]
        set clock_pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
        set latest [latest_arrival $data_pin]
        set sample [rising_arrival $clock_pin min]
        if {$latest eq "" || ![string match "*u_$lane.write_gray*" [lindex $latest 1]] || $sample eq ""} {
            miss "$name: no write pointer or no clk_core edge arrives"
            continue
        }
        set setup_end [lindex [find_timing_paths -to $data_pin -path_delay max] 0]
        set setup [expr {$setup_end eq "" ? 0.0 : [sta::time_sta_ui [$setup_end margin]]}]
        set pointer [expr {[lindex $latest 0] - $lane_pin}]
        set core [expr {[sta::time_sta_ui [$sample arrival]] - $core_pin_early}]
        set term [expr {$pointer + $setup - $core}]
        if {$lane_entry eq "" || $term > [lindex $lane_entry 0]} {
            set lane_entry [list $term $pointer $setup $core $name]
        }
    }
    if {[llength $flops] == 0 || $lane_entry eq ""} {
        miss "lane $lane: no write pointer synchronizer was timed"
        continue
    }
    lassign $lane_entry term pointer setup core name
    note [format "entry %-4s %+.3f ns: pointer %.3f ns from the %s pin, setup %.3f ns, clk_core %.3f ns (%s)" \
        $lane $term $pointer $clock $setup $core $name]
    if {$entry eq "" || [lindex $lane_entry 0] > [lindex $entry 0]} {
        set entry [list [lindex $lane_entry 0] $lane]
    }
}

# EXIT
set exit_term ""
foreach port $site_ports {
    set name [get_full_name $port]
    set latest [latest_arrival [sta::get_port_pin $port]]
    if {$latest eq "" || ![string match "*u_out_stage.site_fail*" [lindex $latest 1]]} {
        miss "$name: no site_fail register drives the pin"
        continue
    }
    set term [expr {[lindex $latest 0] - $core_pin_late}]
    note [format "exit  %-12s %.3f ns from the clk_core pin, %.0f pF" $name $term $board_load]
    if {$exit_term eq "" || $term > [lindex $exit_term 0]} {
        set exit_term [list $term $name]
    }
}
if {[llength $site_ports] != 4} {
    miss "[llength $site_ports] site_fail pins found, not 4"
}

# FIGURES
# latency.py reads these two lines.
if {$entry eq "" || $exit_term eq ""} {
    miss "the routed delays were not found"
    verdict latency_pins "not timed"
}
set added [expr {[lindex $entry 0] + [lindex $exit_term 0]}]
note [format "FIGURE latency_added_ns %.3f" $added]
note [format "FIGURE core_period_ns %.3f" [get_property [get_clocks clk_core] period]]
verdict latency_pins [format "%.3f ns added at the pins (entry %+.3f ns on %s, exit %.3f ns at %s)" \
    $added {*}$entry {*}$exit_term]
