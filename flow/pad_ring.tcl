source $::env(FLOW_DIR)/outline.tcl

namespace eval pad_ring {
    variable supply_masters [dict create \
        VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss]
    variable used {}

    proc bits {name first last} {
        set ports {}
        for {set bit $first} {$bit <= $last} {incr bit} {
            lappend ports "$name\[$bit\]"
        }
        return $ports
    }

    proc is_supply {token} {
        expr {[lsearch -exact {VDD VSS IOVDD IOVSS} $token] >= 0}
    }

    # ABUTMENT
    # Pairs of the kit's pad cells that break its rules where the first abuts the second on
    # its right, in the cell's own frame: Cnt.b on the right of IOVdd, and TV2.b between
    # IOVdd and Vdd cells (runs/pad_ring_drc.rst). A filler goes between such a pair. Each row's
    # orientation puts the cell's right in the direction of rising offsets, so the pad placed
    # first is the left one.
    variable gap_pairs {
        {sg13g2_IOPadIOVdd sg13g2_IOPadIOVdd} {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
        {sg13g2_IOPadIOVdd sg13g2_IOPadIn} {sg13g2_IOPadIOVdd sg13g2_IOPadVdd}
        {sg13g2_IOPadIOVdd sg13g2_IOPadVss} {sg13g2_IOPadVdd sg13g2_IOPadIOVdd}
        {sg13g2_IOPadVdd sg13g2_IOPadVdd}
    }
    variable rising_orients {R0 MX R90 MXR90}

    proc token_master {token} {
        variable supply_masters
        if {[is_supply $token]} {
            return [dict get $supply_masters $token]
        }
        return [[[signal_pad $token] getMaster] getName]
    }

    proc needs_gap {first second} {
        variable gap_pairs
        if {$first eq "" || $second eq ""} {
            return 0
        }
        expr {[lsearch -exact $gap_pairs [list [token_master $first] [token_master $second]]] >= 0}
    }

    proc check_row {row} {
        variable rising_orients
        foreach candidate [[ord::get_db_block] getRows] {
            if {[$candidate getName] eq $row} {
                if {[lsearch -exact $rising_orients [$candidate getOrient]] < 0} {
                    utl::error FLW 807 "Row $row has orientation [$candidate getOrient], for which the pad gaps are not set."
                }
                return
            }
        }
        utl::error FLW 808 "No row $row for the pad ring."
    }

    # the pad cell whose pad pin carries the port
    proc signal_pad {port} {
        set bterm [[ord::get_db_block] findBTerm $port]
        if {$bterm eq "NULL"} {
            utl::error FLW 801 "No port $port for the pad ring."
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "pad" && [string match "PAD*" [[$inst getMaster] getType]]} {
                return $inst
            }
        }
        utl::error FLW 802 "Port $port has no pad cell."
    }

    # Supply pads are taken in name order, those named for the side first (u_pad_vdd_s0).
    proc supply_pad {net side} {
        variable supply_masters
        variable used
        set master [dict get $supply_masters $net]
        set free {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $master && [lsearch -exact $used [$inst getName]] < 0} {
                lappend free [$inst getName]
            }
        }
        set free [lsort -dictionary $free]
        set candidates [concat [lsearch -all -inline -regexp $free "_[string index $side 0]\[0-9\]+\$"] $free]
        if {[llength $candidates] == 0} {
            utl::error FLW 803 "No $master is left for $net on the $side side."
        }
        set name [lindex $candidates 0]
        lappend used $name
        return [[ord::get_db_block] findInst $name]
    }

    proc group_width {group} {
        set width [expr {[llength $group] * $outline::pad_width}]
        for {set index 1} {$index < [llength $group]} {incr index} {
            if {[needs_gap [lindex $group $index-1] [lindex $group $index]]} {
                set width [expr {$width + $outline::pad_gap}]
            }
        }
        return $width
    }

    # Groups are spread evenly along the row, and the pads of a group abut but for the
    # fillers that the kit's rules ask for. A side of one group can instead centre its anchor pad
    # on the edge. Offsets run from the die origin.
    proc place_side {side row groups row_start row_end {anchor ""}} {
        check_row $row
        set used_width 0.0
        foreach group $groups {
            set used_width [expr {$used_width + [group_width $group]}]
        }
        set spare [expr {$row_end - $row_start - $used_width}]
        if {$spare < 0} {
            utl::error FLW 804 "The $side pads need [format %.1f $used_width] um, the row has [format %.1f [expr {$row_end - $row_start}]] um."
        }
        set space [expr {$spare / ([llength $groups] + 1)}]
        set offset [expr {$row_start + $space}]

        if {$anchor ne ""} {
            set group [lindex $groups 0]
            set through_anchor [lrange $group 0 [lsearch -exact $group $anchor]]
            set middle [expr {($row_start + $row_end) / 2.0}]
            set wanted [expr {$middle + $outline::pad_width / 2.0 - [group_width $through_anchor]}]
            set offset [expr {min(max($wanted, $row_start), $row_end - $used_width)}]
        }

        foreach group $groups {
            set previous ""
            foreach token $group {
                if {[needs_gap $previous $token]} {
                    set offset [expr {$offset + $outline::pad_gap}]
                }
                if {[is_supply $token]} {
                    set inst [supply_pad $token $side]
                } else {
                    set inst [signal_pad $token]
                }
                place_pad -row $row -location [expr {round($offset / 0.005) * 0.005}] [$inst getName]
                set offset [expr {$offset + $outline::pad_width}]
                set previous $token
            }
            set offset [expr {$offset + $space}]
        }
    }
}

# PAD ORDER
# South and west run from the die origin outwards. clk_out sits at the middle of the north
# edge, above the corridor that brings the log up, and clk_core at the middle of the west
# edge, where its trunk to the die centre starts.
set south_order [list [concat \
    VDD VSS [pad_ring::bits rx0_data 0 3] clk_rx0 [pad_ring::bits rx0_data 4 7] \
    IOVDD IOVSS [pad_ring::bits rx1_data 0 3] clk_rx1 [pad_ring::bits rx1_data 4 7] \
    VDD VSS [pad_ring::bits rx2_data 0 3] clk_rx2 [pad_ring::bits rx2_data 4 7] \
    IOVDD IOVSS [pad_ring::bits seq_data 0 1] clk_seq [pad_ring::bits seq_data 2 3] \
    VDD VSS]]

set north_order [list [concat \
    VDD VSS \
    IOVDD IOVSS [pad_ring::bits log_data 0 5] \
    IOVDD IOVSS [pad_ring::bits log_data 6 7] clk_out [pad_ring::bits log_data 8 9] \
    IOVDD IOVSS [pad_ring::bits log_data 10 15] \
    IOVDD IOVSS log_valid [pad_ring::bits site_fail 0 3] \
    IOVDD IOVSS log_hold]]

set west_order [list {VDD VSS rst_n spi_sclk spi_cs_n IOVDD clk_core IOVSS spi_mosi spi_miso test_mode scan_en}]

set east_order [list {VDD VSS} {IOVDD IOVSS} {VDD VSS}]

# Extra supply pairs go at the north end of the east and west rows, so the signal pads and
# the other supply pads keep their places.
set extra_pairs $::env(PAD_RING_SUPPLY_PAIRS)

# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# IO ROWS
make_fake_io_site -name IOLibSite -width 1 -height $outline::pad_length
make_fake_io_site -name IOLibCSite -width $outline::pad_length -height $outline::pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {$outline::seal_ring_offset + $outline::bond_pad_size}]

# PADS
set row_start [expr {$outline::pad_edge}]
pad_ring::place_side south IO_SOUTH $south_order $row_start [expr {$outline::die_width - $row_start}]
pad_ring::place_side north IO_NORTH $north_order $row_start [expr {$outline::die_width - $row_start}] clk_out
pad_ring::place_side west IO_WEST $west_order $row_start [expr {$outline::die_height - $row_start}] clk_core
pad_ring::place_side east IO_EAST $east_order $row_start [expr {$outline::die_height - $row_start}]
if {$extra_pairs > 0} {
    set pair_width [expr {$extra_pairs * 2 * $outline::pad_width}]
    set pair_start [expr {$outline::die_height - $row_start - $pair_width - $outline::pad_width}]
    set pair_end [expr {$pair_start + $pair_width}]
    pad_ring::place_side west IO_WEST [list [lrepeat $extra_pairs VDD VSS]] $pair_start $pair_end
    pad_ring::place_side east IO_EAST [list [lrepeat $extra_pairs VDD VSS]] $pair_start $pair_end
}

foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_IOPad*" $master] && ![$inst isPlaced]} {
        utl::error FLW 805 "Pad [$inst getName] ($master) is in no side's order."
    }
}

# CORNERS
# The netlist's own corner cells are used where it has them, named for their corner, and go
# where the IO rows leave room for a corner.
set corner_rows [dict create sw IO_CORNER_SOUTH_WEST se IO_CORNER_SOUTH_EAST \
    nw IO_CORNER_NORTH_WEST ne IO_CORNER_NORTH_EAST]
set corners {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_Corner"} {
        lappend corners $inst
    }
}
if {[llength $corners] == 0} {
    place_corners sg13g2_Corner
}
foreach inst $corners {
    if {![regexp {_(sw|se|nw|ne)$} [$inst getName] -> corner]} {
        utl::error FLW 806 "Corner cell [$inst getName] is not named for its corner."
    }
    foreach row [[ord::get_db_block] getRows] {
        if {[$row getName] eq [dict get $corner_rows $corner]} {
            set place [$row getBBox]
            $inst setOrient [$row getOrient]
            $inst setLocation 0 0
            set box [$inst getBBox]
            $inst setLocation [expr {[$place xMin] - [$box xMin]}] [expr {[$place yMin] - [$box yMin]}]
            $inst setPlacementStatus FIRM
        }
    }
}

# FILL
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# BOND PADS
# Each bond pad lies outside its cell, over the cell's pad pin, and carries the port.
set pads {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "sg13g2_IOPad*" [[$inst getMaster] getName]]} {
        lappend pads [$inst getName]
    }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$outline::bond_pad_size}]] $pads
place_io_terminals */pad

remove_io_rows
