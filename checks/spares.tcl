source flow/spare_islands.tcl
set listed 10                          ;# misses listed in the report

# DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef [list sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 $::env(LOG_SRAM)] {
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

# Names in the connection table are written as in the netlist, and the DEF escapes the
# brackets of some of them.
proc find_object {kind name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$::block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

proc plain_name {object} {
    string map {\\ ""} [$object getName]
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

# CONNECTION TABLE
# A metal ECO lists every pin that it moves, spares and existing cells alike, and each row must
# hold in the layout. The spare pins that it lists are then judged by their rows alone.
set table_name [expr {[info exists ::env(ECO_CONNECTIONS)] ? $::env(ECO_CONNECTIONS) : ""}]
set table_rows 0
array unset listed_pins
if {$table_name ne ""} {
    package require csv
    if {![file readable $table_name]} {
        puts $report "spares FAIL: no connection table $table_name"
        exit 1
    }
    set table [open $table_name]
    gets $table header
    if {$header ne "instance,pin,net,use"} {
        puts $report "spares FAIL: $table_name does not start with instance,pin,net,use"
        exit 1
    }
    while {[gets $table line] >= 0} {
        if {[string trim $line] eq ""} {
            continue
        }
        lassign [csv::split $line] inst_name pin net_name
        incr table_rows
        if {[info exists listed_pins($inst_name/$pin)]} {
            miss "$inst_name/$pin stands twice in the connection table"
            continue
        }
        set listed_pins($inst_name/$pin) $net_name
        set inst [find_object Inst $inst_name]
        if {$inst eq "NULL"} {
            miss "$inst_name of the connection table is not in the layout"
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            miss "$inst_name has no pin $pin, which the connection table lists"
        } elseif {[$iterm getNet] eq "NULL"} {
            miss "$inst_name/$pin is open, not on $net_name as the connection table lists"
        } elseif {[plain_name [$iterm getNet]] ne $net_name} {
            miss "$inst_name/$pin is on net [plain_name [$iterm getNet]], not on $net_name as the connection table lists"
        }
    }
    close $table
    if {$table_rows == 0} {
        puts $report "spares FAIL: $table_name has no rows"
        exit 1
    }
}
set unlisted [expr {$table_name eq "" ? "" : ", and the connection table does not list it"}]

# ISLANDS
# Every cell of the mix stands in its island's box under its own name and master, every input
# is on the island's tie net of the table, every tie net holds only the island's own pins, and
# no output of a gate or flop reaches another pin. Pins of the connection table are exempt.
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
            } elseif {[info exists listed_pins($inst_name/$pin)]} {
                continue
            } elseif {[$iterm getNet] eq "NULL"} {
                miss "$inst_name/$pin is open, not on $net_name$unlisted"
            } elseif {[[$iterm getNet] getName] ne $net_name} {
                miss "$inst_name/$pin is on net [[$iterm getNet] getName], not on $net_name$unlisted"
            }
        }
        foreach iterm [signal_pins $inst INPUT] {
            if {[[$iterm getMTerm] getName] ni $tied} {
                miss "$inst_name/[[$iterm getMTerm] getName] is an input outside the table"
            }
        }
        foreach iterm [signal_pins $inst OUTPUT] {
            set pin [[$iterm getMTerm] getName]
            if {$pin in $tied || [info exists listed_pins($inst_name/$pin)]} {
                continue
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                miss "$inst_name/$pin drives net [$net getName]$unlisted"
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
    if {$table_name ne ""} {
        set used {}
        foreach pin [array names listed_pins spare_*] {
            lappend used [lindex [split $pin /] 0]
        }
        append verdict ", [llength [lsort -unique $used]] spares used and all $table_rows rows of [file tail $table_name] in place"
    }
}
puts $report $verdict
close $report
exit [expr {![string match "spares PASS*" $verdict]}]
