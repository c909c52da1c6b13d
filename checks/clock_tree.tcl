source [file join [file dirname [info script]] timing_load.tcl]
read_parasitics

# LIMITS
set insertion_limit 3.5
set skew_limits {clk_core 0.6 clk_rx0 0.5 clk_rx1 0.5 clk_rx2 0.5 clk_seq 0.5}

# The clock-path slew limit is the SDC's own, where it sets one.
set slew_limit ""
foreach sdc $::env(CHECK_SDC) {
    set file [open $sdc]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]
            && [regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
            set slew_limit $value
        }
    }
    close $file
}

# SINKS
# Register and SRAM clock pins, by the clocks that reach them in this mode.
foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
        lappend sinks([get_name $clock]) $pin
    }
}

# INSERTION AND SKEW
# Skew is taken among the sinks of one source edge, since falling-edge capture registers see
# the pad's other edge.
set summary {}
if {$::env(CHECK_MODE) eq "func"} {
    foreach {clock skew_limit} $skew_limits {
        if {![info exists sinks($clock)]} {
            miss "$clock reaches no register"
            continue
        }
        array unset edges
        set other_clock 0
        foreach pin $sinks($clock) {
            set latency [clock_latency $pin]
            if {$latency eq "" || [lindex $latency 1] ne $clock} {
                incr other_clock
                continue
            }
            lappend edges([lindex $latency 2]) [list [lindex $latency 0] [get_full_name $pin]]
        }
        if {$other_clock > 0} {
            miss "$clock: $other_clock of its sink pins are timed from another clock"
        }
        set insertion 0.0
        foreach edge [lsort [array names edges]] {
            set delays [lsort -real -index 0 $edges($edge)]
            lassign [lindex $delays 0] earliest earliest_pin
            lassign [lindex $delays end] latest latest_pin
            set skew [expr {$latest - $earliest}]
            set insertion [expr {max($insertion, $latest)}]
            set direction [expr {$edge eq "^" ? "rising" : "falling"}]
            note [format "%s %s edge: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns (earliest %s, latest %s)" \
                $clock $direction [llength $delays] $earliest $latest $skew $earliest_pin $latest_pin]
            if {$latest > $insertion_limit} {
                miss [format "%s %s edge: insertion %.3f ns over %.1f ns at %s" $clock $direction $latest $insertion_limit $latest_pin]
            }
            if {$skew > $skew_limit} {
                miss [format "%s %s edge: skew %.3f ns over %.1f ns" $clock $direction $skew $skew_limit]
            }
        }
        lappend summary [format "%s %.2f" $clock $insertion]
    }
}

# CLOCK-PIN SLEW
# Every pin that carries a clock is held to the limit, but the pad pins that face the board.
if {$slew_limit eq ""} {
    note "the SDC sets no clock-path max transition, so clock-pin slew is not judged"
} else {
    set over 0
    set worst {0.0 none}
    set pins 0
    foreach pin [get_pins -hierarchical *] {
        if {[llength [get_property $pin clocks]] == 0 || [get_property $pin lib_pin_name] eq "pad"} {
            continue
        }
        incr pins
        set slew [get_property $pin slew_max]
        if {$slew > [lindex $worst 0]} {
            set worst [list $slew [get_full_name $pin]]
        }
        if {$slew > $slew_limit} {
            incr over
        }
    }
    note [format "clock-pin slew: %d pins, worst %.3f ns at %s, SDC limit %.3f ns" $pins {*}$worst $slew_limit]
    if {$over > 0} {
        miss [format "%d clock pins over the %.3f ns slew limit, worst %.3f ns at %s" $over $slew_limit {*}$worst]
    }
}

verdict clock_tree "$::env(CHECK_MODE) mode, insertion [join $summary {, }] ns"
