source $::env(FLOW_DIR)/spare_islands.tcl

# SPARE INVERTER PAIR
# Two spare inverters of one island go into a two-pin net near it as an inverter pair, so
# that only wires and vias change. The net is one with wide setup and hold margins, and the
# choice and its slacks are logged.
set ::trial_island $::env(ECO_SPARE_ISLAND)
set ::trial_radius 80.0                   ;# um from the island centre to both pins of the net
set ::trial_setup_margin 2.0              ;# ns of setup slack the net must keep
set ::trial_hold_margin 0.2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set index [lsearch -exact $spare_islands::islands $::trial_island]
if {$index < 0 || $index % 3 != 0} {
    utl::error FLW 882 "No spare island $::trial_island in the table."
}
lassign [lrange $spare_islands::islands [expr {$index + 1}] [expr {$index + 2}]] island_x island_y
set centre_x [expr {$island_x + $spare_islands::width / 2}]
set centre_y [expr {$island_y + 3.78}]

set first [$block findInst [spare_islands::cell_name $::trial_island inv_0]]
set second [$block findInst [spare_islands::cell_name $::trial_island inv_1]]
if {$first eq "NULL" || $second eq "NULL"} {
    utl::error FLW 883 "Island $::trial_island has lost a spare inverter."
}

# CANDIDATE NETS
# A plain data net between two logic cells: no port, clock, scan, reset or kept net.
estimate_parasitics -placement
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]
        || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set load ""
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
            set load $iterm
        }
    }
    if {![$load isInputSignal] || [[$load getMTerm] getName] in {CLK GATE GATE_N SCD SCE RESET_B}} {
        continue
    }
    set near 1
    foreach iterm [list $driver $load] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]
            || [regexp {^(clk|clkbuf|clkload|scan_)} [$inst getName]]
            || [regexp {slgcp|dlygate|IOPad} [$master getName]]} {
            set near 0
            break
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {hypot($x - $centre_x, $y - $centre_y) > $::trial_radius} {
            set near 0
            break
        }
    }
    if {!$near} {
        continue
    }
    set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "" || $hold eq "" || $setup < $::trial_setup_margin || $hold < $::trial_hold_margin} {
        continue
    }
    lappend candidates [list $setup $hold [$net getName] $net $load]
}
if {[llength $candidates] == 0} {
    utl::error FLW 884 "No net within $::trial_radius um of island $::trial_island has the margins for the trial."
}
lassign [lindex [lsort -real -decreasing -index 0 [lsort -index 2 $candidates]] 0] setup hold net_name net load
utl::info FLW 885 [format "Spare trial on net %s into %s/%s, setup slack %.3f ns, hold slack %.3f ns, %d candidates." \
    $net_name [[$load getInst] getName] [[$load getMTerm] getName] $setup $hold [llength $candidates]]

# REWIRING
# The inverters are taken off their tie net, and the pair is put between the net and its load.
set tie [[$first findITerm A] getNet]
foreach object [list $first $second $tie] {
    $object setDoNotTouch 0
}
[$first findITerm A] disconnect
[$second findITerm A] disconnect
$load disconnect
[$first findITerm A] connect $net
set middle [odb::dbNet_create $block spare_${::trial_island}_eco_middle]
set out [odb::dbNet_create $block spare_${::trial_island}_eco_out]
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
[$second findITerm Y] connect $out
$load connect $out
foreach object [list $first $second $tie] {
    $object setDoNotTouch 1
}
lappend ::eco_nets $net $middle $out $tie
