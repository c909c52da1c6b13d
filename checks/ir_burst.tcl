foreach lef $::env(IR_LEF) {
    read_lef $lef
}
foreach liberty $::env(IR_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(IR_DEF)
foreach sdc $::env(IR_SDC) {
    read_sdc $sdc
}
set report [open $::env(CHECK_REPORT) w]
fconfigure $report -buffering line
set misses 0

proc miss {text} {
    global report misses
    puts $report $text
    incr misses
}

# PARASITICS
if {[file readable $::env(IR_SPEF)]} {
    read_spef $::env(IR_SPEF)
    puts $report "parasitics: [file tail $::env(IR_SPEF)]"
} else {
    puts $report "parasitics: none at typical, wire load from the pins alone"
}

# BURST ACTIVITY
# The logic takes its activity from the inputs, since a global activity would override the
# macros' pins. Activities are given as densities of the core clock, because -activity refers to
# the fastest clock, a generated one whose period is not known before timing.
set core_period [get_property [get_clocks $::env(IR_CLOCK)] period]
set density [expr {$::env(IR_ACTIVITY) / $core_period}]
set_power_activity -input -density $density -duty 0.5

# Each macro is written in one core cycle of four with random data. The tool weighs the write
# energy by the state of A_MEN, A_WEN and A_REN taken as independent, so A_MEN stays at 1 and
# A_WEN alone carries the duty.
set macro_pins {
    A_MEN     0    1
    A_WEN     0.5  0.25
    A_REN     0    0
    A_DIN*    0.5  0.5
    A_BM*     0    1
    A_ADDR*   0.25 0.5
    A_BIST*   0    0
    A_DLY     0    1
}
set macros [get_cells -filter "ref_name == $::env(IR_SRAM)"]
if {[llength $macros] == 0} {
    miss "MISS no $::env(IR_SRAM) macro in the layout"
}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        foreach {pattern activity duty} $macro_pins {
            if {[string match $pattern $name]} {
                set_power_activity -pins $pin -density [expr {$activity / $core_period}] -duty $duty
                break
            }
        }
    }
}
puts $report "burst: [llength $macros] $::env(IR_SRAM) macros each written in one $::env(IR_CLOCK) cycle of four,\
    inputs at $::env(IR_ACTIVITY) transitions per cycle"

# POWER
report_power -digits 4 > $::env(IR_DIR)/power.rpt
set power {}
set power_file [open $::env(IR_DIR)/power.rpt]
while {[gets $power_file line] >= 0} {
    if {[regexp {^(Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+([-+0-9.eE]+)} $line -> group watts]} {
        dict set power $group $watts
    }
}
close $power_file
if {[dict size $power] != 3} {
    error "no total, macro or pad power in $::env(IR_DIR)/power.rpt"
}
puts $report [format "power: %.2f mW in all, %.2f mW in the macros, %.2f mW in the pad cells" \
    [expr {[dict get $power Total] * 1e3}] [expr {[dict get $power Macro] * 1e3}] [expr {[dict get $power Pad] * 1e3}]]

# PAD RING RAILS
# The core rails run through the pad cells, whose pins carry them from each supply pad to the
# straps of the core ring. The pins are not wires of the net, so their shapes on the top two
# layers are added to it for the grid analysis. Corner cells carry the rails too.
proc placed_box {inst box} {
    lassign $box x1 y1 x2 y2
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch [$inst getOrient] {
        R0    { set placed [list $x1 $y1 $x2 $y2] }
        R90   { set placed [list [expr {$height - $y2}] $x1 [expr {$height - $y1}] $x2] }
        R180  { set placed [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
        R270  { set placed [list $y1 [expr {$width - $x2}] $y2 [expr {$width - $x1}]] }
        MY    { set placed [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
        MX    { set placed [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
        MXR90 { set placed [list $y1 $x1 $y2 $x2] }
        MYR90 { set placed [list [expr {$height - $y2}] [expr {$width - $x2}] [expr {$height - $y1}] [expr {$width - $x1}]] }
    }
    lassign [$inst getLocation] x y
    lassign $placed x1 y1 x2 y2
    return [list [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]]
}

proc touches {box other} {
    lassign $box x1 y1 x2 y2
    lassign $other u1 v1 u2 v2
    return [expr {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2}]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set top_layers [list [$tech findLayer TopMetal1] [$tech findLayer TopMetal2]]
set ring_cells {}
set bond_pads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match PAD* [$master getType]] || [string match *Corner [$master getName]]} {
        lappend ring_cells $inst
    } elseif {[$master getType] eq "COVER"} {
        lappend bond_pads $inst
    }
}

# SUPPLY PADS
# A supply pad of a rail is a pad cell that touches one of the rail's bond pads. Its pin shapes
# on the ring, away from the bond pad, are the sources, on the highest layer that has them.
proc supply_sources {net} {
    global ring_cells bond_pads top_layers
    set rail_pads {}
    foreach bond $bond_pads {
        foreach iterm [$bond getITerms] {
            if {[$iterm getNet] eq $net} {
                set box [$bond getBBox]
                lappend rail_pads $bond [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set sources {}
    set pads {}
    foreach {bond bond_box} $rail_pads {
        set found 0
        foreach inst $ring_cells {
            set box [$inst getBBox]
            if {![touches [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $bond_box]} {
                continue
            }
            set ring_shapes {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne $net} {
                    continue
                }
                foreach mpin [[$iterm getMTerm] getMPins] {
                    foreach shape [$mpin getGeometry] {
                        set layer [lsearch $top_layers [$shape getTechLayer]]
                        set placed [placed_box $inst [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                        if {$layer >= 0 && ![touches $placed $bond_box]} {
                            dict lappend ring_shapes $layer $placed
                        }
                    }
                }
            }
            if {[dict size $ring_shapes]} {
                foreach placed [dict get $ring_shapes [lindex [lsort -integer [dict keys $ring_shapes]] end]] {
                    lappend sources [$inst getName] $placed
                }
                set found 1
            }
            if {$found} {
                lappend pads [$inst getName]
                break
            }
        }
        if {!$found} {
            miss "MISS bond pad [$bond getName] of [$net getName] has no supply pad with a pin on the ring"
        }
    }
    return [list $pads $sources]
}

proc add_ring_rails {net} {
    global ring_cells top_layers
    set wire [odb::dbSWire_create $net ROUTED]
    set count 0
    foreach inst $ring_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne $net} {
                continue
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    set layer [$shape getTechLayer]
                    if {$layer ni $top_layers} {
                        continue
                    }
                    lassign [placed_box $inst [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]] x1 y1 x2 y2
                    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 RING
                    incr count
                }
            }
        }
    }
    return $count
}

# GRID ANALYSIS
# The pad cells draw their power from the IO supply, so they take no current from the core
# rails here. The drop of each rail is read from the voltage at every instance pin.
foreach inst $ring_cells {
    set_pdnsim_inst_power -inst [$inst getName] -power 0
}
set supply $::env(IR_VOLTAGE)
set drops {}
foreach {rail voltage} [list $::env(IR_POWER_NET) $supply $::env(IR_GROUND_NET) 0] {
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
        error "no net $rail in the layout"
    }
    lassign [supply_sources $net] pads sources
    set shapes [add_ring_rails $net]
    set vsrc $::env(IR_DIR)/$rail.vsrc
    set file [open $vsrc w]
    set used {}
    foreach {pad box} $sources {
        lassign $box x1 y1 x2 y2
        puts $file [format "%.3f,%.3f,%.3f,%s" [expr {($x1 + $x2) / 2.0 / $micron}] [expr {($y1 + $y2) / 2.0 / $micron}] \
            [expr {min($x2 - $x1, $y2 - $y1) / double($micron)}] $voltage]
        if {$pad ni $used} {
            lappend used $pad
        }
    }
    close $file
    puts $report "$rail: [llength $used] supply pads as sources ([join $used {, }]), $shapes pad ring shapes added"
    if {[llength $used] == 0} {
        error "no supply pad of $rail to take as a source"
    }

    set_pdnsim_net_voltage -net $rail -voltage $voltage
    analyze_power_grid -net $rail -vsrc $vsrc -voltage_file $::env(IR_DIR)/$rail.voltage.csv

    set worst ""
    set file [open $::env(IR_DIR)/$rail.voltage.csv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] instance terminal layer x y value
        set drop [expr {abs($voltage - $value)}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop $instance $x $y]
        }
    }
    close $file
    if {$worst eq ""} {
        error "no voltages in $::env(IR_DIR)/$rail.voltage.csv"
    }
    lassign $worst drop instance x y
    set percent [expr {100.0 * $drop / $supply}]
    dict set drops $rail $percent
    puts $report [format "%s: worst drop %.3f %% (%.2f mV) at %s (%s, %s)" $rail $percent [expr {$drop * 1e3}] $instance $x $y]
    if {$percent > $::env(IR_LIMIT)} {
        miss [format "MISS %s drop %.3f %% is over the %s %% limit" $rail $percent $::env(IR_LIMIT)]
    }
}

# VERDICT
set summary [join [lmap {rail percent} $drops {format "%s %.3f %%" $rail $percent}] ", "]
set summary [format "%s in the burst, %.1f mW in the core of which %.1f mW in the macros, limit %s %%" $summary \
    [expr {([dict get $power Total] - [dict get $power Pad]) * 1e3}] [expr {[dict get $power Macro] * 1e3}] $::env(IR_LIMIT)]
if {$misses} {
    puts $report "ir_burst FAIL: $summary, $misses misses"
} else {
    puts $report "ir_burst PASS: $summary"
}
close $report
