set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE FLOPS
# With the spare flops in their islands the tree builder drove three or four registers from
# each sg13g2_buf_2 leaf, where it drives five from sg13g2_buf_4 without them, and the tree
# took two more levels and 0.3 ns more insertion. A blockage on their boxes did the same. The
# flops are therefore taken out while the tree is built, and clock_repair.tcl puts them back
# in their boxes before the last detailed placement.
set ::spare_flops {}
foreach inst [$block getInsts] {
    if {![string match "spare_*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lappend pins [[$iterm getMTerm] getName] [$net getName]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $kept
    }
    lappend ::spare_flops [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    odb::dbInst_destroy $inst
}
utl::info FLW 863 "Took [llength $::spare_flops] spare flops out for the clock tree."

# CLOCK GATES
# A clock gate placed away from its registers gets a tree of small inverters of its own below
# it, which made those registers the latest sinks of clk_core. So did a register placed far
# from the others of its gate, where the placer had drawn it to its data: one alignment row
# had a register 500 um from the other seven and a subtree of eight levels. A register more
# than 450 um from the median of its gate's registers is moved to that median (the typical
# spread is under 200 um, so no other register moves), and each gate then to the middle of its
# registers, before the tree is built. Detailed placement legalizes them after the tree.
set reach [expr {450 * $dbu}]
set moved 0
set pulled 0
foreach inst [$block getInsts] {
    if {![string match "sg13g2_slgcp_*" [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend sinks [$iterm getInst]
        }
    }
    if {[llength $sinks] == 0} {
        continue
    }

    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [$sink getLocation] sink_x sink_y
        lappend xs $sink_x
        lappend ys $sink_y
    }
    set middle [expr {[llength $sinks] / 2}]
    set median_x [lindex [lsort -integer $xs] $middle]
    set median_y [lindex [lsort -integer $ys] $middle]
    foreach sink $sinks {
        lassign [$sink getLocation] sink_x sink_y
        if {[[$sink getMaster] isSequential] && [$sink getPlacementStatus] eq "PLACED"
            && abs($sink_x - $median_x) + abs($sink_y - $median_y) > $reach} {
            $sink setLocation $median_x $median_y
            incr pulled
        }
    }

    set x 0
    set y 0
    foreach sink $sinks {
        lassign [$sink getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    $inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $inst setPlacementStatus PLACED
    incr moved
}
utl::info FLW 852 "Moved $moved clock gates to the middle of their registers."
utl::info FLW 859 "Moved $pulled registers to the others of their clock gate."

# OUTPUT BRANCHES
# Every output register must drive its pad alone, so that the data branches of the log port
# match each other and the clk_out replica. Logic that also reads the register's output is
# moved behind a small buffer beside the register.
set split 0
foreach pad [$block getInsts] {
    if {![string match "sg13g2_IOPadOut*" [[$pad getMaster] getName]]} {
        continue
    }
    set net [[$pad findITerm c2p] getNet]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $pad} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$driver eq "" || [llength $loads] == 0} {
        continue
    }
    lassign [[$driver findITerm Q] getAvgXY] found x y
    set name [regsub -all {[^A-Za-z0-9]+} [$pad getName] _]
    $net setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $loads] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 4.0}]] \
        -buffer_name ${name}_feedback -net_name ${name}_feedback]
    $net setDoNotTouch 1

    # A register in a fenced strip keeps its buffer in the same fence.
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                foreach group [$region getGroups] {
                    $group addInst [$block findInst [get_full_name $buffer]]
                }
            }
        }
    }
    incr split
}
utl::info FLW 851 "Split the feedback loads off $split output register nets."
detailed_placement
