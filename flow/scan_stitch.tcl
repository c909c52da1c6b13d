set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_count 16

# NETLIST WALKS
namespace eval scan_stitch {}

proc scan_stitch::driver {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        return ""
    }
    return [$iterm getInst]
}

proc scan_stitch::input_net {inst pin} {
    [$inst findITerm $pin] getNet
}

# Walks a clock net back through inverters, buffers and clock gates to the net of its root
# (a clock mux or a pad). Returns that net and whether the walk passed an odd number of
# inverters.
proc scan_stitch::clock_root {net} {
    set inverted 0
    while {[set inst [driver $net]] ne ""} {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [input_net $inst A]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [input_net $inst A]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [input_net $inst CLK]
        } else {
            break
        }
    }
    return [list $net $inverted]
}

proc scan_stitch::ungated {net} {
    while {[set inst [driver $net]] ne "" && [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        set net [input_net $inst CLK]
    }
    return $net
}

# A tree is named by its functional clock: the port behind its pad, the one behind the data
# input of its root mux, or clk_div behind the divider register.
proc scan_stitch::clock_name {net} {
    set inst [driver $net]
    if {$inst eq ""} {
        return [$net getName]
    }
    set master [$inst getMaster]
    if {[$master isSequential]} {
        return clk_div
    }
    if {[string match sg13g2_IOPad* [$master getName]]} {
        return [[lindex [[input_net $inst pad] getBTerms] 0] getName]
    }
    if {[string match sg13g2_mux2* [$master getName]]} {
        return [clock_name [input_net $inst A0]]
    }
    return [clock_name [[$inst getFirstInput] getNet]]
}

proc scan_stitch::pad_of {port} {
    foreach iterm [[$port getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 823 "No pad on port [$port getName]."
}

# Tour of ITEMS ({unit x y size} each) in bands from south to north, each band run the other
# way from the one before. The first band starts on the side nearer to FROM_X.
proc scan_stitch::serpentine {items from_x} {
    if {[llength $items] < 2} {
        return [lmap item $items {lindex $item 0}]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    set band [expr {sqrt(3.0 * max($right - $left, 1.0) * max($top - $bottom, 1.0) / [llength $items])}]
    set band [expr {min(max($band, 3.78), 40.0)}]
    set flip [expr {abs($from_x - $left) > abs($from_x - $right)}]
    set keyed {}
    foreach item $items {
        lassign $item unit x y
        set row [expr {int(($y - $bottom) / $band)}]
        lappend keyed [list $unit $row [expr {($row + $flip) % 2 ? -$x : $x}]]
    }
    set keyed [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
    return [lmap item $keyed {lindex $item 0}]
}

# Cuts ITEMS, sorted by x, into consecutive parts of about SIZES flops; what a part takes
# over or under its size comes off the next one.
proc scan_stitch::split_by_x {items sizes} {
    set items [lsort -real -index 1 $items]
    set parts {}
    set carry 0
    set index 0
    foreach size [lrange $sizes 0 end-1] {
        set part {}
        set count 0
        set want [expr {$size - $carry}]
        while {$count < $want && $index < [llength $items]} {
            lappend part [lindex $items $index]
            incr count [lindex $items $index 3]
            incr index
        }
        set carry [expr {$count - $want}]
        lappend parts $part
    }
    lappend parts [lrange $items $index end]
    return $parts
}

# A segment behind a lockup latch or a scan input begins on a register that is not a
# synchronizer stage.
proc scan_stitch::plain_first {units} {
    set index [lsearch -exact [lmap unit $units {llength $unit}] 1]
    if {$index > 0} {
        set units [linsert [lreplace $units $index $index] 0 [lindex $units $index]]
    }
    return $units
}

proc scan_stitch::connect {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

proc scan_stitch::place_beside {inst x y} {
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# REGISTERS
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}
set tied 0
foreach flop $flops {
    set source [scan_stitch::driver [[$flop findITerm SCD] getNet]]
    if {$source ne "" && [string match sg13g2_tielo* [[$source getMaster] getName]]} {
        incr tied
    }
}
if {$tied != [llength $flops]} {
    utl::error FLW 824 "Only $tied of [llength $flops] scan flops have SCD tied, so the chains look stitched already."
}

foreach flop $flops {
    lassign [scan_stitch::clock_root [[$flop findITerm CLK] getNet]] root falling
    set tree [scan_stitch::clock_name $root]
    set tree_of($flop) $tree
    set falling_of($flop) $falling
    set root_of($tree) $root
    set box [$flop getBBox]
    set x_of($flop) [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y_of($flop) [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

# SYNCHRONIZERS
# The stages of a synchronizer follow one another in their chain, so that every stage but
# the last feeds the next stage and nothing else.
foreach flop $flops {
    if {![regexp {\.stage(\d+)[^.]*$} [$flop getName] -> stage]} {
        continue
    }
    set next_stage "\\.stage[expr {$stage + 1}]\[^.\]*$"
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [regexp $next_stage [[$iterm getInst] getName]]} {
            set next_of($flop) [$iterm getInst]
            set later([$iterm getInst]) 1
        }
    }
}
set units {}
foreach flop $flops {
    if {[info exists later($flop)]} {
        continue
    }
    set unit [list $flop]
    while {[info exists next_of([lindex $unit end])]} {
        lappend unit $next_of([lindex $unit end])
    }
    lappend units $unit
}

# ENDS AND SCAN INPUTS
# scan_in k is the pad buffer output of rx{l}_data[b] for k = 4l + b and of seq_data[b] for
# k = 12 + b. A chain's lane is the tree of the register that captures its scan_in bit.
set inputs {}
foreach lane {rx0 rx1 rx2 seq} {
    foreach bit {0 1 2 3} {
        lappend inputs "${lane}_data\[$bit\]"
    }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pad [scan_stitch::pad_of [$block findBTerm [lindex $inputs $chain]]]
    set pad_x($chain) [expr {([[$pad getBBox] xMin] + [[$pad getBBox] xMax]) / 2 / $dbu}]
    foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
        if {[$iterm getInst] ne $pad} {
            set pad_buffer($chain) [$iterm getInst]
            set scan_in($chain) [[[$iterm getInst] getFirstOutput] getNet]
        }
    }
    foreach iterm [$scan_in($chain) getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [info exists tree_of([$iterm getInst])]} {
            set lane_of($chain) $tree_of([$iterm getInst])
        }
    }

    set pad [scan_stitch::pad_of [$block findBTerm "log_data\[$chain\]"]]
    set end_of($chain) [scan_stitch::driver [[$pad findITerm c2p] getNet]]
    set ending($end_of($chain)) $chain
}
set divided_tree $tree_of($end_of(0))

# SHARES
# Chain k takes a share of its lane's registers near its pad, then a strip of clk_core
# registers from the south band northwards, then clk_div registers near its end. Pads and
# ends both run west to east with k.
set lane_trees [lsort -unique [lmap chain [array names lane_of] {set lane_of($chain)}]]
set divided_units {}
foreach unit $units {
    set flop [lindex $unit 0]
    if {[info exists ending($flop)]} {
        continue
    }
    set item [list $unit $x_of($flop) $y_of($flop) [llength $unit]]
    set tree $tree_of($flop)
    if {$tree in $lane_trees} {
        lappend lane_units($tree) $item
    } elseif {$tree eq $divided_tree} {
        lappend divided_units $item
    } else {
        lappend core_units($tree) $item
    }
}
if {[array size core_units] != 1} {
    utl::error FLW 825 "Expected one clock tree besides the lanes and clk_div, found [array names core_units]."
}
set core_tree [lindex [array names core_units] 0]

# Every chain gets the same number of flops, to within one.
set total [llength $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size($chain) [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# A lane's registers are shared by x among the chains that start on its pads.
foreach tree $lane_trees {
    set chains [lsort -integer [lmap chain [array names lane_of] {
        if {$lane_of($chain) ne $tree} continue
        set chain
    }]]
    set count 0
    foreach item $lane_units($tree) {
        incr count [lindex $item 3]
    }
    set sizes {}
    for {set i 0} {$i < [llength $chains]} {incr i} {
        lappend sizes [expr {$count / [llength $chains] + ($i < $count % [llength $chains])}]
    }
    foreach chain $chains part [scan_stitch::split_by_x $lane_units($tree) $sizes] {
        set lane_part($chain) $part
    }
}

# The other clk_div registers go one by one to the chain whose end is nearest, and a
# synchronizer only to a chain that already has another of them.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set divided_part($chain) {}
}
set singles [lmap item $divided_units {if {[llength [lindex $item 0]] > 1} continue; set item}]
set groups [lmap item $divided_units {if {[llength [lindex $item 0]] == 1} continue; set item}]
foreach item [concat $singles $groups] {
    set fewest [tcl::mathfunc::min {*}[lmap chain [array names divided_part] {llength $divided_part($chain)}]]
    set best ""
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set taken [llength $divided_part($chain)]
        if {[llength [lindex $item 0]] > 1 ? $taken == 0 : $taken > $fewest} {
            continue
        }
        set end $end_of($chain)
        set distance [expr {abs([lindex $item 1] - $x_of($end)) + abs([lindex $item 2] - $y_of($end))}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $chain $distance]
        }
    }
    lappend divided_part([lindex $best 0]) $item
}

# clk_core registers fill every chain up to its size, in strips by x.
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set used 1
    foreach item [concat $lane_part($chain) $divided_part($chain)] {
        incr used [lindex $item 3]
    }
    lappend sizes [expr {$size($chain) - $used}]
}
set core_parts [scan_stitch::split_by_x $core_units($core_tree) $sizes]

# ORDER
# In a tree, falling-edge registers shift ahead of rising-edge ones, so that each register
# is a stage of its own.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set falling {}
    set rising {}
    foreach item $lane_part($chain) {
        if {$falling_of([lindex $item 0 0])} {
            lappend falling $item
        } else {
            lappend rising $item
        }
    }
    set order [scan_stitch::plain_first [scan_stitch::serpentine $falling $pad_x($chain)]]
    set from [expr {[llength $order] > 0 ? $x_of([lindex $order end end]) : $pad_x($chain)}]
    set toured [scan_stitch::serpentine $rising $from]
    if {[llength $order] == 0} {
        set toured [scan_stitch::plain_first $toured]
    }
    lappend order {*}$toured
    set from [expr {[llength $order] > 0 ? $x_of([lindex $order end end]) : $pad_x($chain)}]

    lappend order {*}[scan_stitch::plain_first [scan_stitch::serpentine [lindex $core_parts $chain] $from]]

    set end $end_of($chain)
    set near_end {}
    foreach item $divided_part($chain) {
        lappend near_end [list [lindex $item 0] [expr {abs([lindex $item 1] - $x_of($end)) + abs([lindex $item 2] - $y_of($end))}]]
    }
    set toured [lmap item [lsort -real -decreasing -index 1 $near_end] {lindex $item 0}]
    lappend order {*}[scan_stitch::plain_first $toured] [list $end]
    set chain_order($chain) [concat {*}$order]
}

# LOCKUP LATCHES
# A lockup latch between two trees takes the launching register's clock and is transparent
# while it is low, so the later tree still takes the old bit at its rising edge.
#
# The tester drives scan_in at mid-period, just as a falling-edge register samples. A chain
# that starts on one gets a latch on its lane root first, which closes at the rising edge
# and holds the bit for it: setup then has half a period to spare, and hold is repaired
# with the clock tree. A rising-edge register first would time as well, but the falling-edge
# register behind it would take the same bit in the same cycle and lose a stage.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set tap_master [$db findMaster sg13g2_buf_1]
set clock_roots [lmap tree [array names root_of] {scan_stitch::driver $root_of($tree)}]

proc scan_stitch::lockup {block name data clock x y masters} {
    lassign $masters latch_master tie_master
    set latch [odb::dbInst_create $block $latch_master $name]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_high]
    set out [odb::dbNet_create $block ${name}_out]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    connect [$latch findITerm D] $data
    connect [$latch findITerm GATE_N] $clock
    [$latch findITerm Q] connect $out
    place_beside $latch [expr {$x + 2.0}] $y
    place_beside $tie [expr {$x + 2.0}] [expr {$y + 3.78}]
    return $out
}

# LINKS
set latches 0
set taps 0
set removed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set source $scan_in($chain)
    set previous ""
    set lockups 0
    set chain_taps 0
    set box [$pad_buffer($chain) getBBox]
    set at [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
    set wire 0.0
    set steps {}
    foreach flop $chain_order($chain) {
        set tree $tree_of($flop)
        set clock ""
        if {$previous eq ""} {
            if {$falling_of($flop)} {
                set clock $root_of($tree)
            }
        } elseif {$tree ne $tree_of($previous)} {
            set clock [scan_stitch::ungated [[$previous findITerm CLK] getNet]]
        } elseif {$falling_of($flop) && !$falling_of($previous)} {
            utl::error FLW 826 "Chain $chain puts falling-edge [$flop getName] behind rising-edge [$previous getName]."
        }

        # A lane tree stays local, so its latch stands beside the lane register.
        if {$clock ne ""} {
            set beside [expr {$previous ne "" && $tree_of($previous) in $lane_trees ? $previous : $flop}]
            set name scan_lockup_${chain}_$lockups
            set source [scan_stitch::lockup $block $name $source $clock $x_of($beside) $y_of($beside) \
                [list $latch_master $tie_master]]
            lappend steps [list latch [scan_stitch::clock_name $clock] $x_of($beside) $y_of($beside) $name]
            incr lockups
            incr latches
        }

        set scan_data [$flop findITerm SCD]
        set old [$scan_data getNet]
        $scan_data disconnect
        set tie [scan_stitch::driver $old]
        if {[llength [$old getITerms]] == 1 && [string match sg13g2_tielo* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
            incr removed
        }
        scan_stitch::connect $scan_data $source
        lappend steps [list [expr {$falling_of($flop) ? "fall" : "rise"}] $tree $x_of($flop) $y_of($flop) [$flop getName]]

        # Pad nets and the divider's output stay short: a buffer beside the register takes
        # the scan bit off them.
        set source [[$flop findITerm Q] getNet]
        set feeds_clock 0
        foreach iterm [$source getITerms] {
            if {[$iterm getInst] in $clock_roots} {
                set feeds_clock 1
            }
        }
        if {$flop ne $end_of($chain) && ([$source isDoNotTouch] || $feeds_clock)} {
            set name scan_tap_${chain}_$chain_taps
            set tap [odb::dbInst_create $block $tap_master $name]
            set out [odb::dbNet_create $block ${name}_out]
            scan_stitch::connect [$tap findITerm A] $source
            [$tap findITerm X] connect $out
            scan_stitch::place_beside $tap [expr {$x_of($flop) + 2.0}] $y_of($flop)
            lappend steps [list tap $tree $x_of($flop) $y_of($flop) $name]
            set source $out
            incr chain_taps
            incr taps
        }
        set previous $flop
    }
    foreach step $steps {
        set wire [expr {$wire + abs([lindex $step 2] - [lindex $at 0]) + abs([lindex $step 3] - [lindex $at 1])}]
        set at [lrange $step 2 3]
    }
    set chain_steps($chain) $steps
    set chain_summary($chain) [list [lindex $inputs $chain] [llength $chain_order($chain)] $lockups $wire \
        [$end_of($chain) getName]]
}

# REPORT
# The report goes beside the placed database, where the layout stages leave theirs.
set report_path [file join [file dirname $::env(WORK_HOME)] place scan_chains.rpt]
if {[info exists ::env(SCAN_CHAINS_REPORT)]} {
    set report_path $::env(SCAN_CHAINS_REPORT)
}
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report [format "%-5s %-14s %5s %7s %9s  %s" chain scan_in flops latches wire_um end]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign $chain_summary($chain) input length lockups wire end
    puts $report [format "%-5d %-14s %5d %7d %9.0f  %s" $chain $input $length $lockups $wire $end]
    set lengths($chain) $length
}
puts $report ""
puts $report [format "%-5s %-5s %-5s %-9s %9s %9s  %s" chain step kind tree x_um y_um instance]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set step 0
    foreach entry $chain_steps($chain) {
        lassign $entry kind tree x y name
        puts $report [format "%-5d %-5d %-5s %-9s %9.2f %9.2f  %s" $chain $step $kind $tree $x $y $name]
        incr step
    }
}
close $report

set shortest [tcl::mathfunc::min {*}[lmap chain [array names lengths] {set lengths($chain)}]]
set longest [tcl::mathfunc::max {*}[lmap chain [array names lengths] {set lengths($chain)}]]
utl::info FLW 827 "Stitched [llength $flops] flops into $chain_count chains of $shortest to $longest, with $latches lockup latches and $taps tap buffers, and removed $removed tie cells; the order is in $report_path."

# SUPPLIES
global_connect
