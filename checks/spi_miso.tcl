source [file join [file dirname [info script]] timing_load.tcl]

# LOADS
set board_load 10.0
set_load $board_load [get_ports spi_miso]
read_parasitics

set limit 35.0
set rtl_edges $::env(SPI_MISO_EDGES)
set period [get_property [get_clocks clk_core] period]

# Arrival of EDGE (rise or fall) at PIN, late or early, in ns.
proc pin_arrival {pin edge min_max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $min_max]
    if {$path eq "NULL"} {
        return ""
    }
    sta::time_sta_ui [$path arrival]
}

proc instance_of {pin} {
    get_full_name [$pin instance]
}

# Pin of INSTANCE named PORT.
proc instance_pin {instance port} {
    foreach pin [get_pins -of_objects [get_cells $instance]] {
        if {[$pin port_name] eq $port} {
            return $pin
        }
    }
    error "no pin $port on $instance"
}

proc clock_pin {instance} {
    foreach pin [get_pins -of_objects [get_cells $instance]] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    error "no clock pin on $instance"
}

# Registers whose data pin a timing path from FROM reaches, where FROM is a port or a list of
# registers. Scan data pins are left out, since scan_en holds them out of func.
proc data_loads {from} {
    set loads {}
    foreach end [find_timing_paths -from $from -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $end endpoint]
        if {[get_ports -quiet [get_full_name $pin]] eq "" && [$pin port_name] eq "D"} {
            lappend loads [instance_of $pin]
        }
    }
    lsort -unique $loads
}

set clock_port_pin [sta::get_port_pin [get_ports clk_core]]
set sclk_pin [sta::get_port_pin [get_ports spi_sclk]]
set clock_pin_late [pin_arrival $clock_port_pin rise max]
set clock_pin_early [pin_arrival $clock_port_pin rise min]
set sclk_pin_fall [pin_arrival $sclk_pin fall max]
if {$clock_pin_late eq "" || $sclk_pin_fall eq ""} {
    miss "no arrival at the clk_core or spi_sclk pin"
    verdict spi_miso "not timed"
}

# LAUNCHING REGISTER
# Path ends are read at once, since the next search of the timer frees them.
set miso_arrivals {}
set launches {}
foreach edge {rise fall} {
    set end [lindex [find_timing_paths -${edge}_to [get_ports spi_miso] -path_delay max] 0]
    if {$end eq "" || [get_name [get_property $end startpoint_clock]] ne "clk_core"} {
        miss "spi_miso $edge: no path from a clk_core register to the pin"
        continue
    }
    lappend miso_arrivals $edge [sta::time_sta_ui [$end data_arrival_time]]
    lappend launches [instance_of [get_property $end startpoint]]
}
set launches [lsort -unique $launches]
if {[llength $miso_arrivals] != 4 || [llength $launches] != 1} {
    miss "spi_miso is not launched by one clk_core register: $launches"
    verdict spi_miso "not timed"
}
set launch [lindex $launches 0]

# EDGES
# The netlist's registers are followed from the spi_sclk pin until the launching register is
# reached, and the count must equal the RTL's.
set stages [data_loads [get_ports spi_sclk]]
set first_stage $stages
set edges 1
while {[lsearch -exact $stages $launch] < 0 && $edges < 8 && [llength $stages] > 0} {
    set stages [data_loads [get_cells $stages]]
    incr edges
}
if {[lsearch -exact $stages $launch] < 0} {
    miss "the launching register $launch is not reached from spi_sclk within $edges clk_core edges"
    verdict spi_miso "not timed"
}
if {[llength $first_stage] != 1} {
    miss "spi_sclk reaches [llength $first_stage] registers, not the one synchronizer stage: $first_stage"
}
if {$edges != $rtl_edges} {
    miss "the netlist has $edges clk_core edges from spi_sclk to $launch, the RTL $rtl_edges"
}
note "edges from the spi_sclk pin to $launch: $edges in the netlist, $rtl_edges in the RTL"

# INPUT PATH
# The worst fall into any first stage counts, with its setup time, because a fall that arrives
# inside the setup window may be taken only at the next edge.
set worst_input ""
foreach stage $first_stage {
    set data_pin [instance_pin $stage D]
    set end [lindex [find_timing_paths -fall_from [get_ports spi_sclk] -to $data_pin -path_delay max] 0]
    if {$end eq ""} {
        miss "$stage: no path from the spi_sclk fall"
        continue
    }
    set input [expr {[sta::time_sta_ui [$end data_arrival_time]] - $sclk_pin_fall}]
    set setup [sta::time_sta_ui [$end margin]]
    set clock_early [pin_arrival [clock_pin $stage] rise min]
    if {$clock_early eq ""} {
        miss "$stage: no clk_core edge at its clock pin"
        continue
    }
    set insertion [expr {$clock_early - $clock_pin_early}]
    set lead [expr {$input + $setup - $insertion}]
    note [format "input %s: pad and route %.3f ns, setup %.3f ns, clock insertion %.3f ns (early)" \
        $stage $input $setup $insertion]
    if {$worst_input eq "" || $lead > [lindex $worst_input 0]} {
        set worst_input [list $lead $stage]
    }
}
if {$worst_input eq ""} {
    verdict spi_miso "not timed"
}

# OUTPUT PATH
set launch_clock [pin_arrival [clock_pin $launch] rise max]
if {$launch_clock eq ""} {
    miss "$launch: no clk_core edge at its clock pin"
    verdict spi_miso "not timed"
}
set launch_insertion [expr {$launch_clock - $clock_pin_late}]
note [format "launch %s: clock insertion %.3f ns (late), %.0f pF on spi_miso" $launch $launch_insertion $board_load]

# A fall that just misses the setup window of one edge is taken at the next, a period later, and
# the launching edge follows the remaining edges later. Both edges are counted at the pins of
# their registers, from the same clk_core edge at its pin.
note "spi_miso  register to pin  clk_core pin to pin  fall to change  (ns)"
set worst ""
foreach {edge arrival} $miso_arrivals {
    set output [expr {$arrival - $clock_pin_late}]
    set total [expr {[lindex $worst_input 0] + $edges * $period + $output}]
    note [format "%-9s %16.3f %20.3f %15.3f" $edge [expr {$arrival - $launch_clock}] $output $total]
    if {$total > $limit} {
        miss [format "spi_miso %s %.3f ns after the spi_sclk fall, over %.1f ns" $edge $total $limit]
    }
    if {$worst eq "" || $total > [lindex $worst 0]} {
        set worst [list $total $edge]
    }
}

verdict spi_miso [format "worst %.3f ns from spi_sclk fall to spi_miso %s (%d edges of %.3f ns), limit %.1f ns" \
    [lindex $worst 0] [lindex $worst 1] $edges $period $limit]
