# SCAN CHAINS
# A chain is traced backwards in the loaded design, from the port log_data[k] to the beat
# register that ends it, then from each flop's SCD to the flop before it, until a lane data
# port. Buffers, delay cells, inverters, pad cells and lockup latches are passed on the way.
namespace eval scan_chains {
    variable flop_pattern {^sg13g2_s?df}
    variable scan_flop_pattern {^sg13g2_sdf}
    variable latch_pattern {^sg13g2_dl[hl]}
    variable tie_pattern {^sg13g2_tie}
    variable spare_pattern {^spare_}     ;# spare cells, off the chains while unused
    variable chain_count 16

    # scan_in k: lane l data bit b for k = 4l + b, the sequencer lane for k = 12 + b
    variable scan_inputs {}
    foreach lane {rx0 rx1 rx2 seq} {
        foreach bit {0 1 2 3} {
            lappend scan_inputs "${lane}_data\[$bit\]"
        }
    }
}

proc scan_chains::reference {instance} {
    get_property $instance ref_name
}

proc scan_chains::scan_flops {} {
    variable flop_pattern
    set flops {}
    foreach instance [get_cells -hierarchical *] {
        if {[regexp $flop_pattern [reference $instance]]} {
            lappend flops $instance
        }
    }
    return $flops
}

# A spare flop is unused while every input hangs on a tie cell and no output reaches a pin.
proc scan_chains::unused_spare {flop} {
    variable spare_pattern
    variable tie_pattern
    if {![regexp $spare_pattern [get_full_name $flop]]} {
        return 0
    }
    foreach pin [get_pins -of_objects $flop -filter "direction == input"] {
        set source [driver $pin]
        if {[lindex $source 0] ne "pin" || ![regexp $tie_pattern [reference [[lindex $source 1] instance]]]} {
            return 0
        }
    }
    foreach pin [get_pins -of_objects $flop -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && ([llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0)} {
            return 0
        }
    }
    return 1
}

# Reads the registers that a table names as kept off the chains, in a dict of name and reason.
proc scan_chains::exclusions {file_name} {
    package require csv
    set table [open $file_name]
    gets $table header
    if {$header ne "register,reason"} {
        close $table
        error "$file_name does not start with register,reason"
    }
    set registers [dict create]
    while {[gets $table line] >= 0} {
        if {[string trim $line] eq ""} {
            continue
        }
        lassign [csv::split $line] register reason
        if {[dict exists $registers $register] || [string trim $reason] eq ""} {
            close $table
            error "$file_name names $register twice or without a reason"
        }
        dict set registers $register $reason
    }
    close $table
    if {[dict size $registers] == 0} {
        error "$file_name names no register"
    }
    return $registers
}

# What drives the net on PIN (a pin, or a port given by name): {port NAME}, {pin PIN}, or {open}.
# Drivers are kept by net, since the scan enable net reaches every flop.
proc scan_chains::driver {pin {port_name ""}} {
    variable drivers
    if {$port_name ne ""} {
        set net [get_nets -quiet $port_name]
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq ""} {
        return [list open]
    }
    set name [get_full_name $net]
    if {[info exists drivers($name)]} {
        return $drivers($name)
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $ports] > 0} {
        set drivers($name) [list port [get_full_name [lindex $ports 0]]]
    } elseif {[llength $outputs] > 0} {
        set drivers($name) [list pin [lindex $outputs 0]]
    } else {
        set drivers($name) [list open]
    }
    return $drivers($name)
}

# Walks back from a pin (or the port PORT_NAME) to the next flop, port or stop.
# Returns {flop INSTANCE}, {port NAME}, {tie NAME}, {open NAME} or {cell NAME}.
proc scan_chains::walk_back {pin {port_name ""}} {
    variable walks
    set net $port_name
    if {$port_name eq ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return [list open [get_full_name $pin]]
        }
        set net [get_full_name $net]
    }
    if {![info exists walks($net)]} {
        set walks($net) [walk_from $pin $port_name]
    }
    return $walks($net)
}

proc scan_chains::walk_from {pin port_name} {
    variable flop_pattern
    variable latch_pattern
    variable tie_pattern
    for {set step 0} {$step < 64} {incr step} {
        set source [driver $pin $port_name]
        switch [lindex $source 0] {
            open { return [list open [expr {$port_name ne "" ? $port_name : [get_full_name $pin]}]] }
            port { return $source }
        }
        set port_name ""
        set instance [[lindex $source 1] instance]
        set master [reference $instance]
        if {[regexp $flop_pattern $master]} {
            return [list flop $instance]
        }
        if {[regexp $tie_pattern $master]} {
            return [list tie [get_full_name $instance]]
        }
        if {[regexp $latch_pattern $master]} {
            set pin [get_pins -of_objects $instance -filter "lib_pin_name == D"]
            continue
        }
        set inputs [get_pins -quiet -of_objects $instance -filter "direction == input"]
        if {[llength $inputs] != 1} {
            return [list cell [get_full_name $instance]]
        }
        set pin [lindex $inputs 0]
    }
    return [list cell [get_full_name $instance]]
}

proc scan_chains::scan_data_pin {flop} {
    get_pins -of_objects $flop -filter "lib_pin_name == SCD"
}

# Counts the scan flops whose SCD is tied, as they are before stitching.
proc scan_chains::tied_count {flops} {
    variable scan_flop_pattern
    set tied 0
    foreach flop $flops {
        if {[regexp $scan_flop_pattern [reference $flop]]
            && [lindex [walk_back [scan_data_pin $flop]] 0] eq "tie"} {
            incr tied
        }
    }
    return $tied
}

# Traces every chain. Returns a list of {length start_port end_flop problem}, with an empty
# problem for a whole chain, and fills the array named by VISITED_NAME with the flops seen.
proc scan_chains::trace {visited_name} {
    variable chain_count
    variable scan_inputs
    variable scan_flop_pattern
    upvar $visited_name visited
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set end [walk_back "" "log_data\[$chain\]"]
        if {[lindex $end 0] ne "flop"} {
            lappend chains [list 0 "" "" "log_data\[$chain\] is not driven by a flop ([lindex $end 0])"]
            continue
        }
        set flop [lindex $end 1]
        set end_name [get_full_name $flop]
        set length 0
        set problem ""
        set start ""
        while {$problem eq ""} {
            set name [get_full_name $flop]
            if {[info exists visited($name)]} {
                set problem "reaches $name a second time"
                break
            }
            set visited($name) $chain
            incr length
            if {![regexp $scan_flop_pattern [reference $flop]]} {
                set problem "$name is not a scan flop"
                break
            }
            set step [walk_back [scan_data_pin $flop]]
            switch [lindex $step 0] {
                flop {
                    set flop [lindex $step 1]
                }
                port {
                    set start [lindex $step 1]
                    if {$start ne [lindex $scan_inputs $chain]} {
                        set problem "starts on $start, not [lindex $scan_inputs $chain]"
                    }
                    break
                }
                tie {
                    set problem "is cut at $name, whose SCD is tied"
                }
                default {
                    set problem "is cut at $name/SCD ([lindex $step 0] [lindex $step 1])"
                }
            }
        }
        lappend chains [list $length $start $end_name $problem]
    }
    return $chains
}

# LENGTHS FOR THE SHIFT SIMULATION
# Run alone, the script traces the chains of the netlist and writes one plusarg per chain.
if {[info exists ::env(SCAN_LENGTHS)]} {
    set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    read_liberty $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty $libraries/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    read_liberty $libraries/sg13g2_sram/lib/$::env(LOG_SRAM)_typ_1p20V_25C.lib
    read_verilog $::env(SCAN_NETLIST)
    link_design collagen_chip

    set report [open $::env(CHECK_REPORT) w]
    set table_name [expr {[info exists ::env(SCAN_EXCLUSIONS)] ? $::env(SCAN_EXCLUSIONS) : ""}]
    set excluded [dict create]
    if {$table_name ne "" && [catch {scan_chains::exclusions $table_name} excluded]} {
        puts $report "scan_chains FAIL: $excluded"
        close $report
        exit 1
    }
    set chains [scan_chains::trace visited]
    set broken 0
    set arguments {}
    set chain 0
    foreach entry $chains {
        lassign $entry length start end problem
        if {$problem ne ""} {
            puts $report "MISS chain $chain $problem"
            incr broken
        } else {
            puts $report "chain $chain: $length flops from $start to $end"
        }
        lappend arguments "+length$chain=$length"
        incr chain
    }

    # REGISTERS OFF THE CHAINS
    # Only an unused spare flop or a register of the exclusion table may stay off them.
    set flops [scan_chains::scan_flops]
    set chain_of [dict create]
    set idle 0
    set outside {}
    foreach flop $flops {
        set name [string map {\\ ""} [get_full_name $flop]]
        if {[info exists visited([get_full_name $flop])]} {
            dict set chain_of $name $visited([get_full_name $flop])
            continue
        }
        dict set chain_of $name ""
        if {[dict exists $excluded $name]} {
            continue
        }
        if {[scan_chains::unused_spare $flop]} {
            incr idle
        } elseif {[regexp $scan_chains::spare_pattern $name]} {
            puts $report "MISS $name is a used spare flop on no chain, and the exclusion table does not name it"
            incr broken
        } else {
            lappend outside $name
        }
    }
    if {$idle > 0} {
        puts $report "$idle unused spare flops off the chains"
    }
    if {[llength $outside] > 0} {
        puts $report "MISS [llength $outside] of [expr {[llength $flops] - $idle}] flops are on no chain\
            and not in the exclusion table, first [join [lrange $outside 0 3] {, }]"
        incr broken
    }
    dict for {register reason} $excluded {
        if {![dict exists $chain_of $register]} {
            puts $report "MISS $register of the exclusion table is no flop of the netlist"
            incr broken
        } elseif {[dict get $chain_of $register] ne ""} {
            puts $report "MISS $register of the exclusion table is on chain [dict get $chain_of $register]"
            incr broken
        } else {
            puts $report "$register off the chains: $reason"
        }
    }
    set chained [array size visited]
    if {$broken > 0} {
        puts $report "scan_chains FAIL: $broken misses, the chains are not whole"
        close $report
        exit 1
    }
    set lengths [open $::env(SCAN_LENGTHS) w]
    puts $lengths [join $arguments "\n"]
    close $lengths
    set verdict "scan_chains PASS: $scan_chains::chain_count whole chains, all $chained flops on them"
    if {[dict size $excluded] > 0} {
        append verdict ", [dict size $excluded] registers off them as [file tail $table_name] names"
    }
    puts $report $verdict
    close $report
}
