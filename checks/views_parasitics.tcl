foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
read_spef $::env(VIEWS_SPEF)

set report [open $::env(CHECK_REPORT) w]
set misses {}
set corner $::env(VIEWS_CORNER)

# True where NET joins one port to the pad pin of one pad cell, with at most its bond pad besides.
proc bond_pad_net {net} {
    if {[llength [get_ports -quiet -of_objects $net]] != 1} {
        return 0
    }
    set pad_pins 0
    foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_property [$pin instance] ref_name]
        if {[regexp {^sg13g2_IOPad} $cell] && [$pin port_name] eq "pad"} {
            incr pad_pins
        } elseif {$cell ne "bondpad_70x70"} {
            return 0
        }
    }
    expr {$pad_pins == 1}
}

# ANNOTATION
# The nets between bond pads and pad cells carry no parasitics, because their wire is the
# bond pad's own metal. Outputs on no net at all (those of the spare cells) have no wire
# either. Every other driver must be annotated in full.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set lines [split [sta::redirect_string_end] "\n"]
set section ""
set bond_pad_nets 0
set open_outputs 0
set others {}
set partial {}
foreach line $lines {
    set line [string trim $line]
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section unannotated
        puts $report $line
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
        set section partial
        puts $report $line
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
    set net NULL
    set pin {}
    if {$port ne ""} {
        set net [[[sta::get_port_pin $port] term] net]
    } elseif {[llength [get_pins -quiet $line]] == 1} {
        set pin [get_pins $line]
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
set nets [llength [get_nets *]]
puts $report "$nets nets, $bond_pad_nets bond pad port nets without parasitics, $open_outputs outputs on no net or without a load"
if {$section ne "partial"} {
    lappend misses "the annotation report was not understood"
}
if {$bond_pad_nets > $::env(VIEWS_BOND_PAD_NETS)} {
    lappend misses "$bond_pad_nets bond pad nets unannotated, over $::env(VIEWS_BOND_PAD_NETS)"
}
if {[llength $others] > 0} {
    lappend misses "[llength $others] drivers without parasitics beyond the bond pad nets, first [lindex $others 0]"
}
if {[llength $partial] > 0} {
    lappend misses "[llength $partial] drivers with partial parasitics, first [lindex $partial 0]"
}

if {[llength $misses] > 0} {
    foreach miss $misses {
        puts $report "MISS $miss"
    }
    puts $report "views spef $corner FAIL: [llength $misses] misses, first: [lindex $misses 0]"
} else {
    puts $report "views spef $corner PASS: every driver annotated but the $bond_pad_nets bond pad port nets"
}
close $report
exit [expr {[llength $misses] > 0}]
