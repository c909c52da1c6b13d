source [file join [file dirname [info script]] scan_chains.tcl]

# TARGETS
set utilization_range {45.0 60.0}
set utilization_plan 53.0
set macro_halo 10.0                    ;# um of row-free space around every macro
set macro_pair_gap 10.0                ;# um between the macros of a column pair
set top_signal_layer Metal5
set supply_layers {TopMetal1 TopMetal2}
set chain_balance 0.10                 ;# the longest chain at most this much above the shortest

# DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef [list sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 $::env(LOG_SRAM)] {
    read_lef $platform/lef/$lef.lef
}
set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $libraries/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $libraries/sg13g2_sram/lib/$::env(LOG_SRAM)_typ_1p20V_25C.lib
read_def $::env(FLOORPLAN_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set report [open $::env(CHECK_REPORT) w]
set misses {}

proc note {text} {
    puts $::report $text
}

proc miss {text} {
    lappend ::misses $text
    puts $::report "MISS $text"
}

proc um {value} {
    expr {double($value) / $::dbu}
}

# gap in um between two boxes, 0 where they touch or overlap
proc gap {a b} {
    set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
    set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
    um [expr {hypot($dx, $dy)}]
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    switch -glob -- [$master getType] {
        BLOCK* {
            set macro_area [expr {$macro_area + $area}]
            lappend macros $inst
        }
        CORE* {
            if {![$master isFiller]} {
                set cell_area [expr {$cell_area + $area}]
            }
        }
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
note [format "utilization %.1f%% (plan %.0f%%): cells %.0f um2, macros %.0f um2, core %.0f x %.0f um" \
    $utilization $utilization_plan $cell_area $macro_area [um [$core dx]] [um [$core dy]]]
lassign $utilization_range lowest highest
if {$utilization < $lowest || $utilization > $highest} {
    miss [format "utilization %.1f%% is outside %.0f%% to %.0f%%" $utilization $lowest $highest]
}

# KEEP-OUTS
# Rows keep the halo from every macro, so no cell can be placed inside it.
set closest ""
foreach macro $macros {
    set box [$macro getBBox]
    foreach row [$block getRows] {
        set distance [gap [$row getBBox] $box]
        if {$closest eq "" || $distance < [lindex $closest 0]} {
            set closest [list $distance "row [$row getName]" [$macro getName]]
        }
    }
}
if {$closest eq ""} {
    miss "no macro or no row found"
} else {
    lassign $closest distance what macro
    note [format "keep-out: nearest row %.2f um from a macro (%s beside %s), halo %.0f um" \
        $distance $what $macro $macro_halo]
    if {$distance < $macro_halo} {
        miss [format "%s lies %.2f um from %s, inside the %.0f um halo" $what $distance $macro $macro_halo]
    }
}

# PAD ORDER
# The integration notes give each side's pads in a list-table (the east side in one sentence).
proc expand_pads {text} {
    set pads {}
    foreach part [split [string map {`` ""} $text] ","] {
        set part [string trim $part]
        if {[regexp {^(\w+)\[(\d+)\] to (\w+)\[(\d+)\]$} $part -> name first - last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend pads "$name\[$bit\]"
            }
        } elseif {$part ne ""} {
            lappend pads $part
        }
    }
    return $pads
}

proc documented_order {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set order [dict create]
    set paragraphs [dict create]
    set side ""
    set cell 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^(South|North|West|East), (?:west to east|south to north)} $line -> heading]} {
            set side [string tolower $heading]
            dict set order $side {}
            set paragraph ""
            for {set next $index} {[string trim [lindex $lines $next]] ne ""} {incr next} {
                append paragraph " " [lindex $lines $next]
            }
            dict set paragraphs $side $paragraph
        } elseif {[regexp {^[-=~]{3,}$} $line]} {
            set side ""
        } elseif {$side ne "" && [regexp {^\s*\* - } $line]} {
            set cell 1
        } elseif {$side ne "" && [regexp {^\s+- (.*)$} $line -> value]} {
            incr cell
            if {$cell == 2 && ![regexp {^Pads?$} $value]} {
                dict lappend order $side {*}[expand_pads $value]
            }
        }
    }

    # a side without a table names its supply pads in its opening sentence
    dict for {side pads} $order {
        if {[llength $pads] == 0} {
            set paragraph [dict get $paragraphs $side]
            set listed [string range $paragraph [string first ":" $paragraph] end]
            dict set order $side [regexp -all -inline {\m(?:IOVDD|IOVSS|VDD|VSS)\M} $listed]
        }
    }
    return $order
}

# the die edge nearest to a box
proc side_of {box} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        south [expr {$y - [$::die yMin]}] north [expr {[$::die yMax] - $y}] \
        west [expr {$x - [$::die xMin]}] east [expr {[$::die xMax] - $x}]]
    list [lindex [lsort -stride 2 -index 1 -integer $distances] 0] $x $y
}

# Signal pads are named by the port on their pad pin, whose pin must lie on the same side.
set supply_names [dict create sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS]
set placed_pads [dict create south {} north {} west {} east {}]
set padded_ports {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} {
        continue
    }
    lassign [side_of [$inst getBBox]] side x y
    if {[dict exists $supply_names $master]} {
        set name [dict get $supply_names $master]
    } else {
        set net [[$inst findITerm pad] getNet]
        set bterms [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
        if {[llength $bterms] != 1} {
            miss "pad [$inst getName] carries [llength $bterms] ports, not one"
            continue
        }
        set bterm [lindex $bterms 0]
        set name [$bterm getName]
        lappend padded_ports $name
        if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [lindex [side_of [$bterm getBBox]] 0] ne $side} {
            miss "port $name is not placed on the $side side with its pad"
        }
    }
    dict lappend placed_pads $side [list [expr {$side in {south north} ? $x : $y}] $name]
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] eq "SIGNAL" && [lsearch -exact $padded_ports [$bterm getName]] < 0} {
        miss "port [$bterm getName] has no pad"
    }
}

if {[catch {documented_order $::env(FLOORPLAN_DOC)} documented]} {
    miss "the pad order could not be read from the integration notes: $documented"
    set documented [dict create]
}
foreach side {south north west east} {
    set placed {}
    foreach entry [lsort -index 0 -integer [dict get $placed_pads $side]] {
        lappend placed [lindex $entry 1]
    }
    if {![dict exists $documented $side] || [llength [dict get $documented $side]] == 0} {
        miss "the integration notes give no pad order for the $side side"
        continue
    }
    set wanted [dict get $documented $side]
    if {$placed eq $wanted} {
        note "pads $side: [llength $placed] in the documented order"
        continue
    }
    for {set index 0} {$index < max([llength $placed], [llength $wanted])} {incr index} {
        if {[lindex $placed $index] ne [lindex $wanted $index]} {
            break
        }
    }
    miss [format "pads %s: slot %d holds %s, the integration notes give %s (%d placed, %d documented)" \
        $side [expr {$index + 1}] [lindex $placed $index] [lindex $wanted $index] [llength $placed] [llength $wanted]]
    note "  placed:     [join $placed " "]"
    note "  documented: [join $wanted " "]"
}

# MACROS
# Bank b is column b from west to east, its hi half R0 in the upper row and its lo half MX in
# the lower row. Columns 0 and 1, and 2 and 3, are pairs flush with the core's west and east edges.
set banks [dict create]
foreach macro $macros {
    if {![regexp {bank\D*(\d+).*[^a-z](lo|low|hi|high)([^a-z]|$)} [$macro getName] -> bank half]} {
        miss "macro [$macro getName] has no bank number and half in its name"
        continue
    }
    dict set banks $bank,[string range $half 0 1] $macro
}
if {[dict size $banks] != 8} {
    miss "[dict size $banks] bank macros found, not 8"
} else {
    set columns {}
    foreach bank {0 1 2 3} {
        set hi [dict get $banks $bank,hi]
        set lo [dict get $banks $bank,lo]
        foreach {macro orient} [list $hi R0 $lo MX] {
            if {[$macro getOrient] ne $orient} {
                miss "macro [$macro getName] is [$macro getOrient], not $orient"
            }
        }
        if {[[$hi getBBox] yMin] < [[$lo getBBox] yMax]} {
            miss "bank $bank: the hi half is not above the lo half"
        }
        if {[[$hi getBBox] xMin] != [[$lo getBBox] xMin]} {
            miss "bank $bank: the halves are not in one column"
        }
        lappend columns [$hi getBBox]
    }
    foreach half {hi lo} {
        set rows {}
        foreach bank {0 1 2 3} {
            lappend rows [[[dict get $banks $bank,$half] getBBox] yMin]
        }
        if {[llength [lsort -unique $rows]] != 1} {
            miss "the $half halves are not in one row"
        }
    }
    lassign $columns column0 column1 column2 column3
    set gaps [list \
        [um [expr {[$column1 xMin] - [$column0 xMax]}]] \
        [um [expr {[$column2 xMin] - [$column1 xMax]}]] \
        [um [expr {[$column3 xMin] - [$column2 xMax]}]]]
    lassign $gaps west_gap corridor east_gap
    set west_edge [um [expr {[$column0 xMin] - [$core xMin]}]]
    set east_edge [um [expr {[$core xMax] - [$column3 xMax]}]]
    note [format "macros: columns west to east, pair gaps %.2f and %.2f um, corridor %.2f um, %.2f and %.2f um from the core edges" \
        $west_gap $east_gap $corridor $west_edge $east_edge]
    if {$west_gap < 0 || $corridor <= $west_gap || $east_gap < 0 || $corridor <= $east_gap} {
        miss "the bank columns are not in order 0 to 3 from west to east with the corridor between the pairs"
    }
    if {$west_gap > $macro_pair_gap + 0.5 || $east_gap > $macro_pair_gap + 0.5} {
        miss [format "the column pairs are %.2f and %.2f um apart, over %.0f um" $west_gap $east_gap $macro_pair_gap]
    }
    # the macro grid leaves up to one site between a column and the core edge
    if {$west_edge > 0.5 || $east_edge > 0.5} {
        miss [format "the column pairs are %.2f and %.2f um from the core edges, not flush" $west_edge $east_edge]
    }
}

# ROUTING LAYERS
# The flow's settings bound the router, and no special wire of a signal lies above Metal5.
# The routed wires are held to Metal5 by the signal-layer check of the final layout.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set file [open $::env(FLOORPLAN_CONFIG)]
set settings [read $file]
close $file
set bounds 0
foreach {- variable layer} [regexp -all -inline -line {^\s*(?:export\s+)?(\w*ROUTING_LAYER\w*)\s*[:?]?=\s*(\S+)} $settings] {
    set level [expr {[$tech findLayer $layer] eq "NULL" ? 99 : [[$tech findLayer $layer] getRoutingLevel]}]
    note "setting $variable = $layer"
    if {$level < 1 || $level > $top_level} {
        miss "$variable is $layer, outside Metal1 to $top_signal_layer"
    }
    if {$variable eq "MAX_ROUTING_LAYER"} {
        incr bounds
    }
}
if {$bounds == 0} {
    miss "the flow settings give no MAX_ROUTING_LAYER"
}

set above {}
set supply_wires [dict create]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                dict incr supply_wires [$net getName],$layer
            } elseif {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend above [$net getName]
            }
        }
    }
}
if {[llength $above] > 0} {
    miss "[llength [lsort -unique $above]] signal nets have special wires above $top_signal_layer, such as [lindex $above 0]"
}
foreach supply {VDD VSS} {
    set layers {}
    foreach key [dict keys $supply_wires $supply,*] {
        lappend layers "[lindex [split $key ,] 1] [dict get $supply_wires $key]"
    }
    note "supply $supply wires by layer: [join $layers {, }]"
    foreach layer $supply_layers {
        if {![dict exists $supply_wires $supply,$layer]} {
            miss "supply $supply has no wire on $layer"
        }
    }
}

# SCAN
# Unused spare flops and the registers of the exclusion table stay off the chains, as the scan
# check allows.
set table_name [expr {[info exists ::env(SCAN_EXCLUSIONS)] ? $::env(SCAN_EXCLUSIONS) : ""}]
set excluded [dict create]
if {$table_name ne "" && [catch {scan_chains::exclusions $table_name} excluded]} {
    miss $excluded
    set excluded [dict create]
}
set flops {}
set kept_off 0
foreach flop [scan_chains::scan_flops] {
    if {[dict exists $excluded [string map {\\ ""} [get_full_name $flop]]]} {
        incr kept_off
    } elseif {![scan_chains::unused_spare $flop]} {
        lappend flops $flop
    }
}
if {$kept_off != [dict size $excluded]} {
    miss "$kept_off of the [dict size $excluded] registers of the exclusion table are flops of the design"
}
set plain {}
set enable_misses {}
foreach flop $flops {
    if {![regexp $scan_chains::scan_flop_pattern [scan_chains::reference $flop]]} {
        lappend plain [get_full_name $flop]
        continue
    }
    set enable [scan_chains::walk_back [get_pins -of_objects $flop -filter "lib_pin_name == SCE"]]
    if {$enable ne [list port scan_en]} {
        lappend enable_misses [get_full_name $flop]
    }
}
note "scan: [llength $flops] flops, [llength $plain] of them without scan"
if {[llength $flops] == 0} {
    miss "no flops found"
}
if {[llength $plain] > 0} {
    miss "[llength $plain] flops are not scan flops, such as [lindex $plain 0]"
}
if {[llength $enable_misses] > 0} {
    miss "[llength $enable_misses] scan flops do not take SCE from scan_en, such as [lindex $enable_misses 0]"
}

set tied [scan_chains::tied_count $flops]
set scan_count [expr {[llength $flops] - [llength $plain]}]
set stitched_expected [expr {![info exists ::env(SCAN_STITCHED)] || $::env(SCAN_STITCHED) ne "0"}]
if {$tied == $scan_count && $scan_count > 0} {
    if {$stitched_expected} {
        miss "chains not stitched yet: every SCD is tied"
    } else {
        note "scan: chains not stitched yet, accepted because SCAN_STITCHED=0"
    }
} elseif {$tied > 0} {
    miss "chains partly stitched: $tied of $scan_count SCD pins are tied"
} else {
    set chains [scan_chains::trace visited]
    set lengths {}
    set chain 0
    foreach entry $chains {
        lassign $entry length start end problem
        if {$problem ne ""} {
            miss "chain $chain $problem"
        } else {
            lappend lengths $length
        }
        incr chain
    }
    set outside [expr {$scan_count - [array size visited]}]
    if {$outside > 0} {
        miss "$outside scan flops are on no chain"
    }
    if {[llength $lengths] == $scan_chains::chain_count} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        note "scan: $scan_chains::chain_count chains of $shortest to $longest flops, each ending on its log_data beat register"
        if {$longest > (1.0 + $chain_balance) * $shortest} {
            miss [format "chains of %d to %d flops are not balanced within %.0f%%" $shortest $longest [expr {100 * $chain_balance}]]
        }
    }
}

# VERDICT
if {[llength $misses] == 0} {
    puts $report [format "floorplan PASS: utilization %.1f%%, keep-outs, pads, macros, layers and scan as planned" $utilization]
} else {
    puts $report "floorplan FAIL: [llength $misses] misses, first: [lindex $misses 0]"
}
close $report
exit [expr {[llength $misses] > 0}]
