# LIMITS
set top_signal_layer Metal5
set pad_masters {bondpad_70x70 sg13g2_IOPad*}
set listed 10                          ;# shapes listed in the report

# DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef [list sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 $::env(LOG_SRAM)] {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(ROUTED_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set report [open $::env(CHECK_REPORT) w]
set misses {}

proc note {text} {
    puts $::report $text
}

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# True where a routing layer, or the cut of a via, lies above the top signal layer. A cut is
# judged by the metal above it, so TopVia1 counts.
proc above_top {layer} {
    if {[$layer getType] eq "CUT"} {
        set layer [$layer getUpperLayer]
    }
    expr {[$layer getRoutingLevel] > $::top_level}
}

proc via_cut {via} {
    if {[$via getBottomLayer] eq "NULL"} {
        return ""
    }
    [$via getBottomLayer] getUpperLayer
}

proc found_above {net layer where} {
    if {[llength $::misses] < $::listed} {
        puts $::report "MISS net [$net getName]: [$layer getName] at $where"
    }
    lappend ::misses [list [$net getName] [$layer getName] $where]
}

# PAD CELLS
# Port pins may stand above the top signal layer only on a bond pad or a pad cell.
set pad_boxes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $pad_masters {
        if {[string match $pattern $master]} {
            lappend pad_boxes [$inst getBBox]
            break
        }
    }
}
note "[llength $pad_boxes] bond pads and pad cells"

proc on_pad {box} {
    foreach pad $::pad_boxes {
        if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax]
            && [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} {
            return 1
        }
    }
    return 0
}

# SIGNAL WIRES
set signal_nets 0
set supply_nets 0
set routed_nets 0
set shapes 0
set special_shapes 0
set unrouted {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        incr supply_nets
        continue
    }
    incr signal_nets

    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed_nets
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                incr shapes
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    set cut [via_cut $via]
                    if {$cut eq "" || [above_top $cut]} {
                        lassign [$shape getViaXY] x y
                        found_above $net [expr {$cut eq "" ? [$via getTopLayer] : $cut}] "([um $x] [um $y])"
                    }
                } elseif {[above_top [$shape getTechLayer]]} {
                    found_above $net [$shape getTechLayer] \
                        "([um [$shape xMin]] [um [$shape yMin]]) ([um [$shape xMax]] [um [$shape yMax]])"
                }
            }
        }
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getSWires]] == 0} {
        lappend unrouted [$net getName]
    }

    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr special_shapes
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layer [via_cut $via]
            } else {
                set layer [$box getTechLayer]
            }
            if {$layer eq "" || [above_top $layer]} {
                found_above $net [expr {$layer eq "" ? [$via getTopLayer] : $layer}] \
                    "([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]]), special wire"
            }
        }
    }
}
note "[file tail $::env(ROUTED_DEF)]: $signal_nets signal and clock nets, $supply_nets supply nets"
note "$routed_nets signal nets routed, with $shapes wire and via shapes, and $special_shapes special shapes"

# Nets between a bond pad and its pad cell join by overlap, and need no wire.
set unrouted_other {}
foreach name $unrouted {
    set pads_only 1
    foreach iterm [[$block findNet $name] getITerms] {
        if {![on_pad [[$iterm getInst] getBBox]]} {
            set pads_only 0
            break
        }
    }
    if {!$pads_only} {
        lappend unrouted_other $name
    }
}
note "[expr {[llength $unrouted] - [llength $unrouted_other]}] nets join a bond pad to its pad cell without a wire"
if {[llength $unrouted_other] > 0} {
    note "[llength $unrouted_other] nets of several pins have no wire, such as [lindex $unrouted_other 0]"
}

# PORT PINS
set port_pins 0
set top_pins 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr port_pins
            set layer [$box getTechLayer]
            if {![above_top $layer]} {
                continue
            }
            incr top_pins
            if {![on_pad $box]} {
                found_above $net $layer \
                    "([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]]), port pin off every pad"
            }
        }
    }
}
note "$port_pins signal port pin shapes, $top_pins of them above $top_signal_layer"

# VERDICT
if {[llength $misses] > $listed} {
    note "and [expr {[llength $misses] - $listed}] more"
}
set above_nets [llength [lsort -unique [lmap entry $misses {lindex $entry 0}]]]
if {$signal_nets == 0 || $shapes == 0} {
    set verdict "signal_layers FAIL: no routed signal wire was read from $::env(ROUTED_DEF)"
} elseif {[llength $misses] > 0} {
    lassign [lindex $misses 0] name layer where
    set verdict "signal_layers FAIL: shapes above $top_signal_layer: [llength $misses] in $above_nets signal nets, first $name on $layer at $where"
} elseif {[llength $unrouted_other] > 0} {
    set verdict "signal_layers FAIL: [llength $unrouted_other] signal nets have no routing, first [lindex $unrouted_other 0]"
} else {
    set verdict "signal_layers PASS: $shapes shapes of $routed_nets routed signal nets on Metal1 to $top_signal_layer, $top_pins port pins above it on the pads"
}
puts $report $verdict
close $report
exit [expr {![string match "signal_layers PASS*" $verdict]}]
