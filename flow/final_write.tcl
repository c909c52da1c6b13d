read_db $::env(LAYOUT_FINAL_IN)

# Every new cell must be on the supplies before the database is written.
global_connect

# ONE PIN A PORT
# Each port has a pin on its bond pad and another on the pad cell's own pad pin below it.
# Checkers that read one pin a port refuse the second, so only the bond pad's stays.
foreach bterm [[ord::get_db_block] getBTerms] {
    set pins [$bterm getBPins]
    if {[llength $pins] < 2} {
        continue
    }
    set largest ""
    set largest_area -1
    foreach pin $pins {
        set area 0
        foreach box [$pin getBoxes] {
            set area [expr {$area + double([$box getDX]) * [$box getDY]}]
        }
        if {$area > $largest_area} {
            set largest $pin
            set largest_area $area
        }
    }
    foreach pin $pins {
        if {$pin ne $largest} {
            odb::dbBPin_destroy $pin
        }
    }
}
# CLOCK AND CAPTURE WIRES
# The metal fill keeps away from every net of the clock trees and from the lane data nets up
# to the capture registers, so their wires are written out for the fill script. A net is
# followed through buffers, inverters, delay cells, clock gates and clock muxes, and ends at
# a register, a macro or a pad.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passes {
    {sg13g2_buf_* A} {sg13g2_inv_* A} {sg13g2_dlygate* A} {sg13g2_slgcp_* CLK}
    {sg13g2_mux2_* A0} {sg13g2_mux2_* A1}
}
set queue {}
foreach pad {clk_core clk_rx0 clk_rx1 clk_rx2 clk_seq} {
    lappend queue [[[$block findInst u_pad_$pad] findITerm p2c] getNet]
}
foreach inst [$block getInsts] {
    if {[regexp {^u_pad_(rx[0-2]|seq)_data_} [$inst getName]]} {
        lappend queue [[$inst findITerm p2c] getNet]
    }
}
lappend queue [[[$block findInst u_core.u_out_stage.u_div_mux.u_cell] findITerm X] getNet]

set traced [dict create]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $traced [$net getName]]} {
        continue
    }
    dict set traced [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        foreach pass $passes {
            if {[string match [lindex $pass 0] $master] && $pin eq [lindex $pass 1]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
}

set wires [open $::env(RESULTS_DIR)/6_final_clock_wires.txt w]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set count 0
dict for {name net} $traced {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [[$shape getVia] getTechLayer]
                set layers [list [$via getName]]
            } else {
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            }
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            puts $wires [format "%s %.3f %.3f %.3f %.3f" $layer \
                [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}] \
                [expr {double([$shape xMax]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]]
            incr count
        }
    }
}
close $wires
utl::info FLW 871 "Wrote $count wire shapes of [dict size $traced] clock and lane capture nets for the fill."

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_final.sdc
