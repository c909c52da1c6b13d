source flow/spare_islands.tcl
set listed 10                          ;# misses listed in the report

# DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(ROUTED_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set report [open $::env(CHECK_REPORT) w]
set misses {}

proc miss {text} {
    lappend ::misses $text
    if {[llength $::misses] <= $::listed} {
        puts $::report "MISS $text"
    }
}

proc um {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq $direction} {
            lappend pins $iterm
        }
    }
    return $pins
}

# ISLANDS
# Every cell of the mix stands in its island's box under its own name and master, every input
# is on the island's tie net of the table, every tie net holds only the island's own pins, and
# no output of a gate or flop reaches another pin.
set expected_cells 0
set found_cells 0
set centres {}
foreach {island x_um y_um} $spare_islands::islands {
    set left [expr {round($x_um * $dbu)}]
    set bottom [expr {round($y_um * $dbu)}]
    set right [expr {$left + round($spare_islands::width * $dbu)}]
    set top [expr {$bottom + $spare_islands::rows * $row_height}]
    lappend centres [list [expr {($x_um + $spare_islands::width / 2)}] [expr {($bottom + $top) / 2.0 / $dbu}]]

    set missing {}
    array unset members
    foreach cell $spare_islands::cells {
        lassign $cell name master_name row pins
        incr expected_cells
        set inst_name [spare_islands::cell_name $island $name]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            lappend missing $name
            continue
        }
        incr found_cells
        if {[[$inst getMaster] getName] ne $master_name} {
            miss "$inst_name is [[$inst getMaster] getName], not $master_name"
        }
        if {![$inst isFixed]} {
            miss "$inst_name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < $left || [$box xMax] > $right || [$box yMin] < $bottom || [$box yMax] > $top} {
            miss "$inst_name at ([um [$box xMin]] [um [$box yMin]]) lies outside its island box\
                ([um $left] [um $bottom]) ([um $right] [um $top])"
        }

        set tied {}
        foreach {pin tie} $pins {
            set iterm [$inst findITerm $pin]
            set net_name [spare_islands::net_name $island $tie]
            lappend members($net_name) "$inst_name/$pin"
            lappend tied $pin
            if {$iterm eq "NULL"} {
                miss "$inst_name has no pin $pin"
            } elseif {[$iterm getNet] eq "NULL"} {
                miss "$inst_name/$pin is open, not on $net_name"
            } elseif {[[$iterm getNet] getName] ne $net_name} {
                miss "$inst_name/$pin is on net [[$iterm getNet] getName], not on $net_name"
            }
        }
        foreach iterm [signal_pins $inst INPUT] {
            if {[[$iterm getMTerm] getName] ni $tied} {
                miss "$inst_name/[[$iterm getMTerm] getName] is an input outside the table"
            }
        }
        foreach iterm [signal_pins $inst OUTPUT] {
            if {[[$iterm getMTerm] getName] in $tied} {
                continue
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                miss "$inst_name/[[$iterm getMTerm] getName] drives net [$net getName]"
            }
        }
    }
    if {[llength $missing] > 0} {
        miss "island $island: [llength $missing] of [llength $spare_islands::cells] cells missing ([join $missing {, }])"
    }

    foreach net_name [lsort [array names members]] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            if {[llength $missing] == 0} {
                miss "tie net $net_name is missing"
            }
            continue
        }
        set others {}
        foreach iterm [$net getITerms] {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {$pin ni $members($net_name)} {
                lappend others $pin
            }
        }
        foreach bterm [$net getBTerms] {
            lappend others "port [$bterm getName]"
        }
        if {[llength $others] > 0} {
            miss "tie net $net_name also reaches [join [lrange $others 0 3] {, }]"
        }
    }
}

# STRAY SPARES
set stray 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr stray
    }
}
set stray [expr {$stray - $found_cells}]
if {$stray > 0} {
    miss "$stray cells named spare_* are not in the island table"
}

# REACH
# Row sites are sampled every 5 um along each row.
set farthest 0.0
set farthest_at ""
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + $row_height / 2.0) / $dbu}]
    for {set x [expr {[$box xMin] / double($dbu)}]} {$x <= [$box xMax] / double($dbu)} {set x [expr {$x + 5.0}]} {
        set nearest ""
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_at [format "(%.0f %.0f)" $x $y]
        }
    }
}
if {$farthest > $spare_islands::reach} {
    miss [format "row site at %s lies %.1f um from the nearest island, over %.0f um" $farthest_at $farthest $spare_islands::reach]
}

# SHARE
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && ![$master isFiller]} {
        incr placed
    }
}

# VERDICT
set islands [expr {[llength $spare_islands::islands] / 3}]
if {$placed == 0 || $found_cells == 0} {
    set verdict "spares FAIL: no spare cell was read from $::env(ROUTED_DEF)"
} elseif {[llength $misses] > 0} {
    set verdict "spares FAIL: [llength $misses] misses, first: [lindex $misses 0]"
} else {
    set verdict [format "spares PASS: %d islands, %d cells (%.2f%% of %d placed standard cells), every site within %.1f um of an island" \
        $islands $found_cells [expr {100.0 * $found_cells / $placed}] $placed $farthest]
}
puts $report $verdict
close $report
exit [expr {![string match "spares PASS*" $verdict]}]
