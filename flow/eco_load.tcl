# LOADS BEHIND A BUFFER
# Sign-off's extraction can read a driver's routed wire a few femtofarads over its capacitance
# limit where the flow's estimate met it. Each load pin in ECO_LOAD_PINS moves behind a buffer
# placed at its driver, which then drives the long wire, where its setup at slow leaves room.
set load_cell sg13g2_buf_4
set setup_room 0.3
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach name $::env(ECO_LOAD_PINS) {
    set pin [get_pins $name]
    if {$pin eq ""} {
        utl::error FLW 905 "ECO load pin $name is not in the design."
    }
    set late [lindex [find_timing_paths -path_delay max -corner slow -through $pin] 0]
    if {$late eq "" || [get_property $late slack] < $setup_room} {
        utl::error FLW 906 "ECO load pin $name has less than $setup_room ns of setup at slow."
    }
    set driver NULL
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        utl::error FLW 907 "ECO load pin $name has no driving cell pin."
    }
    lassign [$driver getAvgXY] found x y
    set buffer eco_load_${count}_cell
    insert_buffer -buffer_cell $load_cell -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer -net_name $buffer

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
        utl::error FLW 908 "No buffer was placed in front of $name."
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend ::eco_nets [$iterm getNet]
        }
    }
    lappend ::eco_nets [$driver getNet]
    incr count
}
utl::info FLW 909 "$count listed loads moved behind a $load_cell at their drivers."
