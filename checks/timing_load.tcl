# LIBRARIES
set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CHECK_CORNER)
set corner_views [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C $::env(LOG_SRAM)_slow_1p08V_125C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C $::env(LOG_SRAM)_fast_1p32V_m55C]]
foreach folder {sg13g2_stdcell sg13g2_io sg13g2_sram} view [dict get $corner_views $corner] {
    read_liberty $libraries/$folder/lib/$view.lib
}

# DESIGN
read_verilog $::env(CHECK_NETLIST)
link_design collagen_chip
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}

# The limits hold the layout's own delays at each corner, so the SDC's OCV derates are taken off.
unset_timing_derate

set report [open $::env(CHECK_REPORT) w]
set misses {}

proc note {text} {
    puts $::report $text
}

proc miss {text} {
    lappend ::misses $text
    puts $::report "MISS $text"
}

proc verdict {check summary} {
    if {[llength $::misses] == 0} {
        puts $::report "$check $::corner PASS: $summary"
    } else {
        puts $::report "$check $::corner FAIL: [llength $::misses] misses, first: [lindex $::misses 0]"
    }
    close $::report
    exit [expr {[llength $::misses] > 0}]
}

# PARASITIC ANNOTATION
# True where NET joins one top-level port to the pad pin of one pad cell, with at most the
# bond pad on it besides.
proc bond_pad_net {net} {
    if {[llength [get_ports -quiet -of_objects $net]] != 1} {
        return 0
    }
    set pad_pins 0
    set bond_pads 0
    foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_property [$pin instance] ref_name]
        if {$cell eq "bondpad_70x70"} {
            incr bond_pads
        } elseif {[regexp {^sg13g2_IOPad} $cell] && [$pin port_name] eq "pad"} {
            incr pad_pins
        } else {
            return 0
        }
    }
    expr {$pad_pins == 1 && $bond_pads <= 1}
}

# The extraction leaves the nets between bond pads and pad cells unannotated. Their wire is the
# bond pad's own TopMetal2 above the pad cell, and the pad cell's Liberty models the pad pin, so
# they are timed without parasitics. Outputs on no net at all (those of the spare cells) have no
# wire either, and nor has a tie cell whose net a metal ECO left without a load. Every other
# driver must be annotated in full.
proc check_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [split [sta::redirect_string_end] "\n"]
    set section ""
    set bond_pad_nets 0
    set open_outputs 0
    set others {}
    set partial {}
    foreach line $annotation {
        set line [string trim $line]
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set section unannotated
            continue
        }
        if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set section partial
            continue
        }
        if {$line eq "" || $section eq ""} {
            continue
        }
        if {$section eq "partial"} {
            lappend partial $line
            continue
        }
        set port [get_ports -quiet $line]
        set pin [get_pins -quiet $line]
        set net NULL
        if {$port ne ""} {
            set net [[[sta::get_port_pin $port] term] net]
        } elseif {[llength $pin] == 1} {
            set net [$pin net]
        }
        if {$net ne "NULL" && [bond_pad_net $net]} {
            incr bond_pad_nets
        } elseif {[llength $pin] == 1 && ($net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] == 1)} {
            incr open_outputs
        } else {
            lappend others $line
        }
    }
    if {$section ne "partial"} {
        miss "the parasitic annotation report was not understood"
    }
    note "$bond_pad_nets port nets between a bond pad and its pad cell are timed without parasitics, since their wire is the bond pad's own metal and the pad cell's Liberty models the pad pin"
    note "$open_outputs outputs on no net or on a net without a load have no wire to extract"
    if {[llength $others] > 0} {
        miss "drivers without parasitics beyond the bond pad nets: [llength $others], first [lindex $others 0]"
    }
    if {[llength $partial] > 0} {
        miss "drivers with partial parasitics: [llength $partial], first [lindex $partial 0]"
    }
}

# Parasitics come after any load that a check sets, since a later load is not timed with them.
proc read_parasitics {} {
    read_spef $::env(CHECK_SPEF)
    set_propagated_clock [all_clocks]

    # Delays in an SDF file, where one is given, stand in for those of the cells that it names.
    if {[info exists ::env(CHECK_SDF)] && $::env(CHECK_SDF) ne ""} {
        read_sdf $::env(CHECK_SDF)
    }
    check_annotation

    # Arrivals are found on demand. The worst slack reports find them at every pin before
    # single pins are read.
    sta::redirect_string_begin
    report_worst_slack -max
    report_worst_slack -min
    sta::redirect_string_end
}

# Worst arrival of a rising edge at PIN, as a path, or "" where no clock or data arrives.
proc rising_arrival {pin min_max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
    expr {$path eq "NULL" ? "" : $path}
}

# Delay of the clock edge that reaches PIN rising, from the clock's source, as {delay_ns
# source_name source_edge}. Every register and SRAM of the kit acts on a rising clock pin, so a
# falling-edge capture shows as the source's falling edge. A generated clock's source is the
# pin that it is defined on.
proc clock_latency {pin {min_max max}} {
    set path [rising_arrival $pin $min_max]
    if {$path eq ""} {
        return ""
    }
    set start [$path start_path]
    list [sta::time_sta_ui [expr {[$path arrival] - [$start arrival]}]] [get_full_name [$start pin]] [$start edge]
}
