# LIBRARIES
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_lef $::env(VIEWS_LEF)

set report [open $::env(CHECK_REPORT) w]
set misses {}
set db [ord::get_db]
set tech [ord::get_db_tech]
set masters 0
foreach library [$db getLibs] {
    incr masters [llength [$library getMasters]]
}
puts $report "[llength [$db getLibs]] libraries, $masters masters, [llength [$tech getLayers]] layers"

set top $::env(VIEWS_TOP)
set chip [$db findMaster $top]
if {$chip eq "NULL"} {
    puts $report "views lef FAIL: no macro $top in $::env(VIEWS_LEF)"
    close $report
    exit 1
}
set microns [$tech getDbUnitsPerMicron]
puts $report "macro $top: class [$chip getType], [expr {[$chip getWidth] / double($microns)}] x [expr {[$chip getHeight] / double($microns)}] um, [llength [$chip getMTerms]] pins"

# PIN SHAPES
# Every pin shape of the abstract, by pin name, as {layer x1 y1 x2 y2} in database units.
set shapes [dict create]
foreach mterm [$chip getMTerms] {
    dict set shapes [$mterm getName] {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict lappend shapes [$mterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set obstructions {}
foreach box [$chip getObstructions] {
    if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# LAYOUT
# The routed DEF gives the die, the ports and the bond pads that the pins must lie on.
read_def $::env(VIEWS_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
if {[$chip getWidth] != [$die dx] || [$chip getHeight] != [$die dy]} {
    lappend misses "macro size differs from the die area"
}
foreach bterm [$block getBTerms] {
    if {![dict exists $shapes [$bterm getName]]} {
        lappend misses "port [$bterm getName] has no pin"
    }
}
if {[llength [$chip getMTerms]] != [llength [$block getBTerms]]} {
    lappend misses "[llength [$chip getMTerms]] pins for [llength [$block getBTerms]] ports"
}

# BOND PADS
set bond_pads 0
set supply_pads 0
set covered {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
        continue
    }
    incr bond_pads
    set iterm [lindex [$inst getITerms] 0]
    set net [$iterm getNet]
    set port ""
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            set port [$bterm getName]
        }
    }
    if {$port eq ""} {
        lappend misses "bond pad [$inst getName] joins no port"
        continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
        incr supply_pads
    }
    set pad [$inst getBBox]
    set pad_box [list TopMetal2 [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]]
    if {![dict exists $shapes $port] || $pad_box ni [dict get $shapes $port]} {
        lappend misses "port $port has no TopMetal2 pin on bond pad [$inst getName]"
    } else {
        lappend covered [list $port $pad_box]
    }
    foreach obstruction $obstructions {
        lassign $obstruction x1 y1 x2 y2
        if {$x1 < [$pad xMax] && $x2 > [$pad xMin] && $y1 < [$pad yMax] && $y2 > [$pad yMin]} {
            lappend misses "a TopMetal2 obstruction covers bond pad [$inst getName]"
            break
        }
    }
}
dict for {port boxes} $shapes {
    foreach box $boxes {
        if {[list $port $box] ni $covered} {
            lappend misses "pin $port has a shape off its bond pads: $box"
        }
    }
}
puts $report "$bond_pads bond pads, $supply_pads of them on supplies, [llength $covered] pin shapes on them"

if {[llength $misses] > 0} {
    foreach miss $misses {
        puts $report "MISS $miss"
    }
    puts $report "views lef FAIL: [llength $misses] misses, first: [lindex $misses 0]"
} else {
    puts $report "views lef PASS: $masters masters read, $top with [llength [$chip getMTerms]] pins, each of the $bond_pads bond pads carries its port's TopMetal2 pin"
}
close $report
exit [expr {[llength $misses] > 0}]
