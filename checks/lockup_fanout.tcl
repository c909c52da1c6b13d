read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$::env(LOG_SRAM)_slow_1p08V_125C.lib
read_liberty $::env(CHECK_RING_LIBERTY)
read_liberty tests/bondpad_70x70.lib
read_verilog $::env(CHECK_NETLIST)
link_design collagen_chip
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}

# LOADS OF EACH LOCKUP LATCH
# Buffers and delay cells that repair may put on the way are passed.
set pass_pattern {^sg13g2_(buf|dlygate)}
proc loads {pin} {
    set found {}
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return $found
    }
    foreach port [get_ports -quiet -of_objects $net] {
        lappend found [list port [get_full_name $port]]
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp $::pass_pattern [get_property $cell ref_name]]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set found [concat $found [loads $output]]
            }
        } else {
            lappend found [list pin $load]
        }
    }
    return $found
}

set report [open $::env(CHECK_REPORT) w]
puts $report "Loads of the scan lockup latches in func, with the SDC's case analysis"
puts $report ""
set misses {}
set latches {}
foreach cell [all_registers -level_sensitive -cells] {
    if {[string match scan_lockup_* [get_full_name $cell]]} {
        lappend latches $cell
    }
}
set flops 0
foreach latch $latches {
    set name [get_full_name $latch]
    set output [get_pins -of_objects $latch -filter "direction == output"]
    set ends [loads $output]
    if {[llength $ends] == 0} {
        lappend misses "$name drives nothing"
    }
    foreach end $ends {
        lassign $end kind object
        if {$kind eq "port"} {
            lappend misses "$name drives the port $object"
            continue
        }
        set cell [get_cells -of_objects $object]
        set flop [get_full_name $cell]
        if {[get_property $object lib_pin_name] ne "SCD" || ![regexp {^sg13g2_sdf} [get_property $cell ref_name]]} {
            lappend misses "$name drives [get_full_name $object], which is not the scan data pin of a scan flip-flop"
            continue
        }
        set enable [get_pins -of_objects $cell -filter "lib_pin_name == SCE"]
        set value [sta::pin_sim_logic_value $enable]
        if {$value ne "0"} {
            lappend misses "$name drives $flop/SCD, whose SCE is '$value' and not 0"
            continue
        }
        puts $report [format "%-18s %s/SCD, SCE 0" $name $flop]
        incr flops
    }
}

# The func exception into scan_lockup_*/D must name only these latches.
foreach pin [get_pins -quiet scan_lockup_*/D] {
    if {[get_cells -of_objects $pin] ni $latches} {
        lappend misses "[get_full_name $pin] is matched by scan_lockup_*/D but is not a lockup latch"
    }
}
if {[llength $latches] == 0} {
    lappend misses "no lockup latch in the netlist"
}

puts $report ""
foreach miss $misses {
    puts $report "MISS $miss"
}
if {[llength $misses] == 0} {
    puts $report "lockup_fanout PASS: [llength $latches] lockup latches drive only the scan data pins of $flops scan flip-flops, whose SCE is 0 in func"
} else {
    puts $report "lockup_fanout FAIL: [llength $misses] misses, first: [lindex $misses 0]"
}
close $report
