source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set report [open $::env(LAYOUT_REPORT) w]

proc um {value} {
    global dbu
    format %.2f [expr {double($value) / $dbu}]
}

proc box_text {box} {
    return "([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]])"
}

# CONSTRAINTS
# The flow's own SDC is read again here, because the copy that the flow keeps has already
# dropped whatever matched nothing.
tee -variable sdc_log -quiet [list read_sdc $::env(SDC_FILE)]
foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|does nothing|matches nothing|is empty} $line]} {
        lappend failures "constraint: [string trim $line]"
    }
}

source $::env(PLATFORM_DIR)/setRC.tcl
tee -variable setup_log -quiet {check_setup -verbose}
puts $report "check_setup:\n$setup_log"
if {[regexp {unconstrained endpoint} $setup_log]} {
    lappend failures "timing: unconstrained endpoints, see check_setup above"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
set core [$block getCoreArea]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name at [box_text $box] leaves the core"
    }
    if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
        lappend failures "macro $name at [box_text $box] is off the manufacturing grid"
    }
    set expected [expr {[regexp {[^a-z](hi|high)([^a-z]|$)} $name] ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
        lappend failures "macro $name is [$inst getOrient], not $expected"
    }
    foreach other [$block getInsts] {
        set type [[$other getMaster] getType]
        if {$other eq $inst || !([string match "BLOCK*" $type] || [string match "PAD*" $type])} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    puts $report [format "macro %-48s %-3s %s" $name [$inst getOrient] [box_text $box]]
}

if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[lsearch -exact {POWER GROUND} [[$iterm getMTerm] getSigType]] >= 0 && [$iterm getNet] eq "NULL"} {
            if {[incr unconnected] <= 20} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
            }
        }
    }
}
if {$unconnected > 20} {
    lappend failures "... [expr {$unconnected - 20}] more supply pins without a net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
        lappend failures "power grid $net: $message"
    }
}

# TopMetal2 lines wider than 5 um need 5 um to a neighbour that runs beside them for over
# 50 um (TM2.bR), which the router's rules leave out.
set wide [expr {5 * $dbu}]
set run [expr {50 * $dbu}]
set boxes {}
foreach net [$block getNets] {
    if {[lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set close 0
for {set first 0} {$first < [llength $boxes]} {incr first} {
    lassign [lindex $boxes $first] ax0 ay0 ax1 ay1
    for {set second [expr {$first + 1}]} {$second < [llength $boxes]} {incr second} {
        lassign [lindex $boxes $second] bx0 by0 bx1 by1
        set widest [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0))}]
        if {$widest <= $wide} {
            continue
        }
        set x_run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set y_run [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {($x_run > $run && $y_run < 0 && -$y_run < $wide) || ($y_run > $run && $x_run < 0 && -$x_run < $wide)} {
            if {[incr close] <= 10} {
                lappend failures "TopMetal2 lines at ([um $ax0] [um $ay0]) and ([um $bx0] [um $by0]) run beside each other closer than 5 um"
            }
        }
    }
}
puts $report "TopMetal2 supply shapes checked for TM2.bR: [llength $boxes], too close: $close"

# FIGURES
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    switch -glob -- [$master getType] {
        BLOCK* {
            set macro_area [expr {$macro_area + $area}]
        }
        CORE* {
            if {![$master isFiller]} {
                set cell_area [expr {$cell_area + $area}]
                incr cells
            }
        }
    }
}
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "die %s um x %s um, core %s um x %s um" \
    [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
puts $report [format "cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# VERDICT
if {[llength $failures] == 0} {
    puts $report "PASS"
    close $report
    write_def $::env(LAYOUT_DEF)
    write_verilog $::env(LAYOUT_NETLIST_OUT)
} else {
    puts $report "FAIL\n[join $failures \n]"
    close $report
    puts "place checks failed:\n[join $failures \n]"
    exit 1
}
