# HOLD AT LISTED PINS
# Hold is repaired before detailed routing, with estimated wires and both corners loaded, and
# sign-off's extraction at fast can still find an endpoint a few picoseconds short. Each pin
# in ECO_HOLD_PINS gets a delay cell in front of it, where its setup at slow leaves room.
set hold_cell sg13g2_dlygate4sd1_1
set setup_room 1.0
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach name $::env(ECO_HOLD_PINS) {
    set pin [get_pins $name]
    if {$pin eq ""} {
        utl::error FLW 873 "ECO hold pin $name is not in the design."
    }
    set late [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0]
    if {$late eq "" || [get_property $late slack] < $setup_room} {
        utl::error FLW 874 "ECO hold pin $name has less than $setup_room ns of setup at slow."
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set buffer eco_hold_${count}_cell

    # A register kept whole for its pad's timing still takes a delay cell in front of it.
    set load [[sta::sta_to_db_pin $pin] getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer -net_name $buffer
    $load setDoNotTouch $kept
    # The router may append a number to the name it is given.
    set inst [$block findInst $buffer]
    if {$inst eq "NULL"} {
        foreach candidate [$block getInsts] {
            if {[regexp "^${buffer}_?\[0-9\]+\$" [$candidate getName]]} {
                set inst $candidate
                $inst rename $buffer
            }
        }
    }
    if {$inst eq "NULL"} {
        utl::error FLW 875 "No delay cell was placed in front of $name."
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend ::eco_nets [$iterm getNet]
        }
    }
    incr count
}
utl::info FLW 876 "$count listed pins got a $hold_cell in front for hold."
