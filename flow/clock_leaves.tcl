set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Cells kept from repair (the delay cell) are opened for the move and kept again.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# Inversions between a clock net and a net above it in the tree; the negative-edge registers
# hang behind an inverter of the tree, and a new leaf must keep that edge.
proc inversions {net root} {
    set count 0
    while {$net ne $root} {
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {![regexp {sg13g2_(buf|inv)_} $master]} {
            utl::error FLW 856 "[$net getName] is not below [$root getName] in the clock tree."
        }
        if {[string match "*inv*" $master]} {
            incr count
        }
        set net [[$driver findITerm A] getNet]
    }
    return [expr {$count % 2}]
}

# Buffers and inverters left without loads after the moves below are taken out, from the
# leaves up. Cells kept from repair stay, because the spare buffers and inverters have no
# loads either.
proc remove_dead_tree_cells {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set net [output_net $inst]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

# LEAVES ACROSS A MACRO
# The builder hung a few leaves of the read registers in a strip below a macro from a branch
# beyond that macro, about 240 um away, and those registers were the latest sinks of clk_core
# at both corners (0.18 to 0.21 ns of wire into a sg13g2_buf_2). Such a leaf is moved to the
# nearest cell of the same level and polarity that has room for one more load and no macro
# in between.
proc crosses_macro {x0 y0 x1 y1 macros} {
    foreach box $macros {
        lassign $box left bottom right top
        if {max($x0, $x1) > $left && min($x0, $x1) < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top} {
            return 1
        }
    }
    return 0
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set core_root [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
set tree {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_([0-9]+)_} [$inst getName]] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        lappend tree $inst
    }
}
set rehung 0
foreach leaf [$block getInsts] {
    if {![string match "clkbuf_leaf_*" [$leaf getName]]} {
        continue
    }
    set input [[$leaf findITerm A] getNet]
    set driver [[$input getFirstOutput] getInst]
    if {![regexp {^clkbuf_([0-9]+)_} [$driver getName]] || [catch {inversions $input $core_root} polarity]} {
        continue
    }
    regexp {^clkbuf_([0-9]+)_} [$driver getName] -> level
    lassign [$leaf getLocation] leaf_x leaf_y
    lassign [$driver getLocation] driver_x driver_y
    if {![crosses_macro $leaf_x $leaf_y $driver_x $driver_y $macros]} {
        continue
    }
    set best ""
    foreach cell $tree {
        if {$cell eq $driver || ![string match "clkbuf_${level}_*" [$cell getName]]} {
            continue
        }
        set output [output_net $cell]
        if {$output eq "NULL" || [llength [$output getITerms]] > 8} {
            continue
        }
        lassign [$cell getLocation] x y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {($best ne "" && $distance >= [lindex $best 0]) || [crosses_macro $leaf_x $leaf_y $x $y $macros]} {
            continue
        }
        if {[catch {inversions $output $core_root} other] || $other != $polarity} {
            continue
        }
        set best [list $distance $output]
    }
    if {$best ne ""} {
        utl::info FLW 865 "[$leaf getName]: from [$driver getName] across a macro to [[[[lindex $best 1] getFirstOutput] getInst] getName] [format %.0f [expr {[lindex $best 0] / $dbu}]] um away."
        move_pin [$leaf findITerm A] [lindex $best 1]
        incr rehung
    }
}
utl::info FLW 866 "Moved $rehung leaves that stood across a macro from their driver."

# LANE CAPTURE LEAVES
# The falling-edge capture registers of each lane share one leaf beside the lane's clock pad.
# The input pad falls about 0.6 ns slower than it rises at slow, so this leaf runs ahead of the
# rest of the lane's tree, to keep the capture edge within the skew limit of the lane's mean
# arrival. It hangs from the output of the lane's clock mux, the top of the lane's tree.
foreach lane {rx0 rx1 rx2 seq} {
    set mux [$block findInst u_core.u_clk_${lane}_mux.u_cell]
    set root [output_net $mux]
    set sinks {}
    set x 0
    set y 0
    foreach inst [$block getInsts] {
        if {[string match "u_core.u_${lane}.capture*" [$inst getName]] && [[$inst getMaster] isSequential]} {
            set clock [$inst findITerm CLK]
            lappend sinks $clock
            lassign [$clock getAvgXY] found sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
    }
    set edges [lsort -unique [lmap clock $sinks {inversions [$clock getNet] $root}]]
    if {[llength $edges] != 1} {
        utl::error FLW 857 "The capture registers of lane $lane see both edges of its clock."
    }
    set source $root
    set cell [expr {$edges ? "sg13g2_inv_4" : "sg13g2_buf_4"}]
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkbuf_capture_$lane]
    set net [odb::dbNet_create $block clknet_capture_$lane]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $source
    [$leaf findITerm [expr {$edges ? "Y" : "X"}]] connect $net
    foreach clock $sinks {
        move_pin $clock $net
    }
    $leaf setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks] - 4 * $dbu}]
    $leaf setPlacementStatus PLACED
    utl::info FLW 853 "Lane $lane: [llength $sinks] capture registers on their own leaf ($cell) from [$source getName]."
}

# LOG PORT LEAVES
# The log output registers and the clk_out delay cell get leaves of their own, at most six
# neighbours each in the order of their pads, all driven from the net above the delay cell's
# first leaf. Their clock paths then part only at these matched leaves, which balances them
# and leaves the timer little reconvergence pessimism between the data branches and the
# clk_out replica.
# The new leaves are buffers, so the common net is the nearest one above the delay cell
# with the same polarity; the tree may end in inverters.
set delay_input [[$block findInst u_core.u_out_stage.u_out_delay.u_cell] findITerm A]
set common [$delay_input getNet]
set inverted 0
while {1} {
    set driver [[$common getFirstOutput] getInst]
    if {[string match "*inv*" [[$driver getMaster] getName]]} {
        set inverted [expr {!$inverted}]
    }
    set common [[$driver findITerm A] getNet]
    if {!$inverted} {
        break
    }
}
set sinks [list $delay_input]
foreach pad [$block getInsts] {
    if {[[$pad getMaster] getName] ne "sg13g2_IOPadOut30mA"} {
        continue
    }
    foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getInst] ne $pad && [[$iterm getInst] findITerm CLK] ne "NULL"} {
            lappend sinks [[$iterm getInst] findITerm CLK]
        }
    }
}

# The registers that capture log_hold are port registers of clk_div as well, so they join the
# same leaves. They are found through the logic behind the log_hold pad, up to the first
# register of each path.
set visited [dict create]
set queue [list [[$block findInst u_pad_log_hold] findITerm p2c]]
set queue [list [[lindex $queue 0] getNet]]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $visited [$inst getName]]} {
            continue
        }
        dict set visited [$inst getName] 1
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            if {[lsearch -exact $sinks $clock] < 0} {
                lappend sinks $clock
            }
            continue
        }
        set next [output_net $inst]
        if {$next ne "NULL"} {
            lappend queue $next
        }
    }
}

set divider_root [output_net [$block findInst u_core.u_out_stage.u_div_mux.u_cell]]
set edge [inversions [$delay_input getNet] $divider_root]

# The clk_div reset synchronizer otherwise stays on a leaf of the builder, which the log port
# leaves run 0.4 to 0.5 ns behind, and nothing balances the two. With CLOCK_DIV_MATCHED its
# registers join the log port leaves like every other clk_div register. They are placed beside
# the nearest log port register first, since a leaf stands at the middle of its registers and
# the synchronizer lies about 1,000 um south of the north pads.
if {$::env(CLOCK_DIV_MATCHED)} {
    set port_registers [lmap sink $sinks {$sink getInst}]
    set queue [list $divider_root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                lappend queue [output_net $inst]
            } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"
                && [lsearch -exact $sinks $iterm] < 0} {
                lassign [$inst getLocation] x y
                set nearest ""
                foreach other $port_registers {
                    lassign [$other getLocation] other_x other_y
                    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                        set nearest [list $distance $other_x $other_y]
                    }
                }
                $inst setLocation [lindex $nearest 1] [expr {[lindex $nearest 2] - 2 * [[$inst getMaster] getHeight]}]
                $inst setPlacementStatus PLACED
                lappend sinks $iterm
                utl::info FLW 867 "[$inst getName] joins the log port leaves of clk_div, moved [format %.0f [expr {[lindex $nearest 0] / $dbu}]] um."
            }
        }
    }
}
foreach sink $sinks {
    if {[inversions [$sink getNet] $divider_root] != $edge} {
        utl::error FLW 858 "[[$sink getInst] getName] is clocked on the other edge of clk_div."
    }
}
set ordered {}
foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend ordered [list $x $y $sink]
}
set ordered [lsort -integer -index 0 $ordered]
set groups [expr {([llength $ordered] + 5) / 6}]
set size [expr {int(ceil(double([llength $ordered]) / $groups))}]
set master [[ord::get_db] findMaster sg13g2_buf_16]

# Two neighbouring leaves share a branch buffer halfway between them, and the common driver
# moves halfway between the branches, so every leaf sees the same length of wire.
set branches {}
for {set group 0} {$group < $groups} {incr group} {
    if {$group % 2 == 0} {
        set branch [odb::dbInst_create $block $master clkbuf_log_branch_[expr {$group / 2}]]
        set branch_net [odb::dbNet_create $block clknet_log_branch_[expr {$group / 2}]]
        $branch_net setSigType CLOCK
        [$branch findITerm A] connect $common
        [$branch findITerm X] connect $branch_net
        lappend branches [list $branch {}]
    }
    set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set leaf [odb::dbInst_create $block $master clkbuf_log_$group]
    set net [odb::dbNet_create $block clknet_log_$group]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $branch_net
    [$leaf findITerm X] connect $net
    set x 0
    set y 0
    foreach member $members {
        move_pin [lindex $member 2] $net
        incr x [lindex $member 0]
        incr y [lindex $member 1]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members] - 6 * $dbu}]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    set last [lindex $branches end]
    lset branches end [list [lindex $last 0] [concat [lindex $last 1] [list [list $x $y]]]]
}
set points {}
foreach entry $branches {
    lassign $entry branch places
    set x 0
    set y 0
    foreach place $places {
        incr x [lindex $place 0]
        incr y [lindex $place 1]
    }
    set x [expr {$x / [llength $places]}]
    set y [expr {$y / [llength $places] - 6 * $dbu}]
    $branch setLocation $x $y
    $branch setPlacementStatus PLACED
    lappend points [list $x $y]
}
utl::info FLW 855 "Removed [remove_dead_tree_cells] buffers and inverters left without loads."
set driver [[$common getFirstOutput] getInst]
set strong [regsub {_[0-9]+$} [[$driver getMaster] getName] _16]
replace_cell [get_cells [$driver getName]] $strong
set x 0
set y 0
foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
}
$driver setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points] - 6 * $dbu}]

# The builder leaves the cell above the common driver where its own tree wanted it, up to
# 830 um away, and that wire set how late the log port leaves ran. With CLOCK_DIV_MATCHED it
# stands beside the common driver, so the long wire is driven by the cell above it instead.
if {$::env(CLOCK_DIV_MATCHED)} {
    set upper [[[$driver findITerm A] getNet] getFirstOutput]
    if {$upper ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$upper getInst] getMaster] getName]]} {
        set upper [$upper getInst]
        lassign [$driver getLocation] x y
        $upper setLocation [expr {$x - [[$upper getMaster] getWidth]}] $y
        $upper setPlacementStatus PLACED
        utl::info FLW 868 "Moved [$upper getName] beside the common driver [$driver getName]."
    }
}
utl::info FLW 854 "clk_div: $groups log port leaves on [llength $branches] branches under [$common getName], fanout [expr {[llength [$common getITerms]] - 1}]."
detailed_placement
