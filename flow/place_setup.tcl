source $::env(FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set depth [expr {$outline::register_rows * $outline::row_height}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}

# PAD NEIGHBOURS
# The cell that drives an output pad, or alone takes an input pad's signal, sits in the
# core row nearest the pad: the output registers and the clk_out delay cell (their branches
# must match within the output window), and the buffer of each lane data pad. They are
# placed on free sites and marked FIRM, so the placers keep them there.
proc pad_neighbour {pad} {
    set output [$pad findITerm c2p]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm getInst] ne $pad && [$iterm isOutputSignal]} {
                return [$iterm getInst]
            }
        }
    }
    set input [$pad findITerm p2c]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [llength [[$input getNet] getITerms]] == 2} {
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm getInst] ne $pad} {
                return [$iterm getInst]
            }
        }
    }
    return ""
}

set taken {}
set neighbours 0
foreach pad [$block getInsts] {
    if {![string match "sg13g2_IOPad*" [[$pad getMaster] getName]]} {
        continue
    }
    set cell [pad_neighbour $pad]
    if {$cell eq ""} {
        continue
    }
    set pad_box [$pad getBBox]
    set target_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
    set target_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
    set width [[$cell getMaster] getWidth]
    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set x [expr {$target_x - $width / 2}]
        set x [expr {max([$row_box xMin], min($x, [$row_box xMax] - $width))}]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
        set y [$row_box yMin]
        set free 1
        foreach box $taken {
            lassign $box x0 y0 x1
            if {$y == $y0 && $x < $x1 && $x0 < $x + $width} {
                set free 0
            }
        }
        set distance [expr {abs($x + $width / 2 - $target_x) + abs($y + [$row_box dy] / 2 - $target_y)}]
        if {$free && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $x $y [$row getOrient]]
        }
    }
    lassign $best distance x y orient
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    lappend taken [list $x $y [expr {$x + $width}]]
    incr neighbours
}
utl::info FLW 832 "Placed $neighbours cells beside their pads."

# READ REGISTERS
# Each macro's read data is registered at its pins with no logic first, because the access
# takes most of the cycle. The registers that its A_DOUT pins feed are fenced into a strip
# of rows along its pin edge, on the channel side.
set fenced 0
foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / $dbu}]
    set right [expr {[$box xMax] / $dbu}]
    if {[$inst getOrient] eq "MX"} {
        set bottom [expr {[$box yMax] / $dbu + $outline::macro_halo}]
        set top [expr {$bottom + $depth}]
    } else {
        set top [expr {[$box yMin] / $dbu - $outline::macro_halo}]
        set bottom [expr {$top - $depth}]
    }
    set name "read_registers_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach iterm [$inst getITerms] {
        if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach sink [[$iterm getNet] getITerms] {
            set register [$sink getInst]
            if {$register ne $inst && [[$register getMaster] isSequential]} {
                $group addInst $register
                incr fenced
            }
        }
    }
}
utl::info FLW 831 "Fenced $fenced read registers along the pin edges of [llength $macros] macros."

# CAPTURE REGISTERS
# Each lane's capture registers are fenced into four rows above its pads, just over the row of
# the pad buffers, so that every data bit runs the same short way from pad to register and
# the lane's spread stays within its budget.
set core_bottom [expr {[$core yMin] / $dbu}]
foreach lane {rx0 rx1 rx2 seq} {
    set left ""
    set right ""
    foreach pad [$block getInsts] {
        if {![string match "u_pad_${lane}_data_*" [$pad getName]] && [$pad getName] ne "u_pad_clk_${lane}"} {
            continue
        }
        set box [$pad getBBox]
        if {$left eq "" || [$box xMin] < $left} {
            set left [$box xMin]
        }
        if {$right eq "" || [$box xMax] > $right} {
            set right [$box xMax]
        }
    }
    set name "capture_registers_$lane"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $left [expr {round(($core_bottom + $outline::row_height) * $dbu)}] \
        $right [expr {round(($core_bottom + 5 * $outline::row_height) * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "u_core.u_${lane}.capture*" [$inst getName]] && [[$inst getMaster] isSequential]} {
            $group addInst $inst
            incr count
        }
    }
    utl::info FLW 833 "Fenced $count capture registers of lane $lane above its pads."
}

# Left to the placer, a capture register landed up to 540 um along the fence from the buffer of
# its own pad, and the wire from buffer to register set the lane's spread. Each register is
# therefore placed in the first fence row straight above its buffer, and marked FIRM.
set fence_bottom [expr {round(($core_bottom + $outline::row_height) * $dbu)}]
set captured 0
foreach inst [$block getInsts] {
    if {![regexp {^u_core\.u_(rx[0-2]|seq)\.capture} [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set buffer [[[$inst findITerm D] getNet] getFirstOutput]
    if {$buffer eq "NULL" || ![string match "u_buf_*_data_*" [[$buffer getInst] getName]]} {
        utl::error FLW 834 "[$inst getName] is not fed by a lane pad buffer."
    }
    set buffer_box [[$buffer getInst] getBBox]
    set target_x [expr {([$buffer_box xMin] + [$buffer_box xMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $fence_bottom} {
            continue
        }
        set site [[$row getSite] getWidth]
        set x [expr {$target_x - $width / 2}]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
        set y [$row_box yMin]
        set free 1
        foreach box $taken {
            lassign $box x0 y0 x1
            if {$y == $y0 && $x < $x1 && $x0 < $x + $width} {
                set free 0
            }
        }
        set distance [expr {abs($x + $width / 2 - $target_x) + ($y - $fence_bottom)}]
        if {$free && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $x $y [$row getOrient]]
        }
    }
    lassign $best distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken [list $x $y [expr {$x + $width}]]
    incr captured
}
utl::info FLW 835 "Placed $captured capture registers above the buffers of their pads."

# CHANNEL KEEP-OUT
# The datapath channel carries the write data out to all eight macros and the read data of
# every bank in to the corridor. Other cells there take the tracks that this traffic needs,
# so global placement holds the channel between the register strips, outside the corridor,
# to a low density. The detailed placer takes any such blockage for a hard one, so the
# resize step removes them again.
set lo_top 0
set hi_bottom 0
set corridor_left $core_left
set corridor_right $core_right
set middle [expr {($core_left + $core_right) / 2}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set lo_top [expr {max($lo_top, [$box yMax] / $dbu)}]
    } else {
        set hi_bottom [expr {$hi_bottom == 0 ? [$box yMin] / $dbu : min($hi_bottom, [$box yMin] / $dbu)}]
    }
    if {[$box xMax] / $dbu <= $middle} {
        set corridor_left [expr {$corridor_left == $core_left ? [$box xMax] / $dbu : max($corridor_left, [$box xMax] / $dbu)}]
    } else {
        set corridor_right [expr {min($corridor_right, [$box xMin] / $dbu)}]
    }
}
set bottom [expr {$lo_top + $outline::macro_halo + $depth}]
set top [expr {$hi_bottom - $outline::macro_halo - $depth}]
create_blockage -region [list $core_left $bottom $corridor_left $top] -max_density $outline::channel_density
create_blockage -region [list $corridor_right $bottom $core_right $top] -max_density $outline::channel_density

# SPARE CELLS
source $::env(FLOW_DIR)/spares.tcl
