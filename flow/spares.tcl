source $::env(FLOW_DIR)/spare_islands.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# FIXED CELLS IN THE WAY
# The pad neighbours and capture registers are placed already. No island may touch them.
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        set box [$inst getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    }
}

# ISLANDS
# The spares are placed and marked FIRM before global placement, so that the logic is
# placed around them. The scan swap ran at the floorplan, so their flops stay plain
# sg13g2_dfrbp_1 and the chains leave them out. Gates and tie nets are kept from repair; the
# flops are not, because a dont_touch register stops the clock tree builder.
set created 0
foreach {island x_um y_um} $spare_islands::islands {
    set left [expr {round($x_um * $dbu)}]
    set bottom [expr {round($y_um * $dbu)}]
    set right [expr {$left + round($spare_islands::width * $dbu)}]

    foreach tie {high low_0 low_1 low_2} {
        set net($tie) [odb::dbNet_create $block [spare_islands::net_name $island $tie]]
    }

    for {set row 0} {$row < $spare_islands::rows} {incr row} {
        set next_x($row) $left
    }
    foreach cell $spare_islands::cells {
        lassign $cell name master_name row pins
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 836 "No cell $master_name in the libraries."
        }
        set inst [odb::dbInst_create $block $master [spare_islands::cell_name $island $name]]
        foreach {pin tie} $pins {
            [$inst findITerm $pin] connect $net($tie)
        }

        set x $next_x($row)
        set y [expr {$bottom + $row * $row_height}]
        set x_end [expr {$x + [$master getWidth]}]
        if {$x_end > $right} {
            utl::error FLW 837 "Island $island is too narrow for its row $row."
        }
        set site_row ""
        foreach candidate [$block getRows] {
            set row_box [$candidate getBBox]
            if {[$row_box yMin] == $y && [$row_box xMin] <= $x && $x_end <= [$row_box xMax]} {
                set site_row $candidate
            }
        }
        if {$site_row eq ""} {
            utl::error FLW 838 "Island $island has no row under [$inst getName]."
        }
        foreach box $fixed {
            lassign $box x0 y0 x1 y1 other
            if {$x < $x1 && $x0 < $x_end && $y < $y1 && $y0 < $y + $row_height} {
                utl::error FLW 839 "[$inst getName] overlaps $other."
            }
        }
        $inst setOrient [$site_row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
        set next_x($row) $x_end
        incr created
    }
    foreach tie [array names net] {
        $net($tie) setDoNotTouch 1
    }
}
global_connect
utl::info FLW 830 "Placed $created spare cells in [expr {[llength $spare_islands::islands] / 3}] islands."
