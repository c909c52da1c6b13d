source [file join [file dirname [info script]] outline.tcl]

namespace eval spare_islands {
    # BOX
    # Each island fills two rows of a box 84 sites wide, from its lower left corner.
    variable width 40.32
    variable rows 2

    # CELL MIX
    # name, master, row in the island, and the tie net of each input. A tie cell drives at
    # most eight pins, the kit's fanout limit. Every gate and flop output is left open.
    variable cells {
        {nand2_0 sg13g2_nand2_1  0 {A high B high}}
        {nand2_1 sg13g2_nand2_1  0 {A high B high}}
        {tie_high sg13g2_tiehi   0 {L_HI high}}
        {nor2_0  sg13g2_nor2_1   0 {A low_0 B low_0}}
        {nor2_1  sg13g2_nor2_1   0 {A low_0 B low_0}}
        {tie_low_0 sg13g2_tielo  0 {L_LO low_0}}
        {inv_0   sg13g2_inv_2    0 {A low_0}}
        {inv_1   sg13g2_inv_2    0 {A low_0}}
        {and2    sg13g2_and2_1   0 {A low_0 B low_0}}
        {flop_0  sg13g2_dfrbp_1  0 {CLK low_2 D low_2 RESET_B high}}
        {a21oi   sg13g2_a21oi_1  1 {A1 low_1 A2 low_1 B1 low_1}}
        {o21ai   sg13g2_o21ai_1  1 {A1 low_1 A2 low_1 B1 low_1}}
        {tie_low_1 sg13g2_tielo  1 {L_LO low_1}}
        {xor2    sg13g2_xor2_1   1 {A low_1 B low_1}}
        {mux2    sg13g2_mux2_1   1 {A0 low_2 A1 low_2 S low_2}}
        {tie_low_2 sg13g2_tielo  1 {L_LO low_2}}
        {buf     sg13g2_buf_4    1 {A low_2}}
        {flop_1  sg13g2_dfrbp_1  1 {CLK low_2 D low_2 RESET_B high}}
    }
    variable reach 250.0                  ;# um from any row site to the nearest island centre

    # ROW ANCHORS
    # Island rows count from the core's lower edge, or from the first row clear of a macro
    # row's halo (above the lower macros' pins for the channel, above the upper macros for
    # the north band), so that they follow the macro height and the outline.
    proc core_row {count} {
        expr {$outline::core_y + $count * $outline::row_height}
    }

    proc clear_row {macro_top count} {
        set first [outline::snap_up [expr {$macro_top + $outline::macro_halo - $outline::core_y}] $outline::row_height]
        expr {$outline::core_y + $first + $count * $outline::row_height}
    }

    set lo_top [expr {$outline::lo_row + $outline::macro_height}]
    set hi_top [expr {$outline::hi_row + $outline::macro_height}]

    # ISLANDS
    # name and lower left corner in um. The grid covers the south band in rows of eight, 57
    # rows apart and as many as the band holds, the datapath channel and the north band in
    # rows of seven, so that every row site lies within 250 um of an island's centre. The last
    # eight stand beside the capture registers of each lane, the lane step, the CSR and SPI
    # target, the log writer and the drain.
    variable islands {}
    set south_columns {540.96 952.32 1363.68 1775.04 2186.40 2597.76 3009.12 3420.48}
    set band_columns {570.24 1040.16 1510.56 1980.48 2450.88 2921.28 3391.20}
    # The south rows spread evenly over the band, as many as keep the band's corners within
    # reach of the outer columns.
    set band_top [expr {$outline::lo_row - $outline::macro_halo - $outline::core_y}]
    set band_rows [expr {int(floor($band_top / $outline::row_height + 1e-9))}]
    set edge_x [expr {[lindex $south_columns 0] + $width / 2.0 - $outline::core_x}]
    set half_gap [expr {sqrt($reach * $reach - $edge_x * $edge_x)}]
    set south_count [expr {int(ceil($band_top / (2.0 * $half_gap)))}]
    set south_rows {}
    for {set count 0} {$count < $south_count} {incr count} {
        lappend south_rows [core_row [expr {round($band_rows * ($count + 0.5) / $south_count)}]]
    }
    foreach y $south_rows letter {a b c d e f} {
        if {$y eq ""} {
            break
        }
        foreach x $south_columns index {0 1 2 3 4 5 6 7} {
            lappend islands south_${letter}_$index $x $y
        }
    }
    foreach x $band_columns index {0 1 2 3 4 5 6} {
        lappend islands channel_$index $x [clear_row $lo_top 17]
    }
    foreach x $band_columns index {0 1 2 3 4 5 6} {
        lappend islands north_$index $x [clear_row $hi_top 6]
    }
    lappend islands \
        lane_rx0    810.72 [core_row 5] \
        lane_rx1   1692.00 [core_row 5] \
        lane_rx2   2571.84 [core_row 5] \
        lane_seq   3293.28 [core_row 5] \
        step       3106.08 [core_row 35] \
        csr_spi    2100.00 [core_row 38] \
        log_writer 2242.08 [clear_row $lo_top 15] \
        drain      2139.84 [clear_row $hi_top 0]

    # CORRIDOR
    # Beside tall lower macros the corridor's middle lies beyond reach of both the south band's
    # last island row and the channel's, so it gets an island of its own there.
    set corridor_x [expr {$outline::core_x + $outline::core_width / 2.0}]
    set corridor_low [expr {[lindex $south_rows end] + $rows * $outline::row_height / 2.0}]
    set corridor_high [expr {[clear_row $lo_top 17] + $rows * $outline::row_height / 2.0}]
    set corridor_gap [expr {$corridor_x - [lindex $band_columns 3] - $width / 2.0}]
    if {hypot($corridor_gap, ($corridor_high - $corridor_low) / 2.0) > $reach} {
        set middle [expr {round((($corridor_low + $corridor_high) / 2.0 - $outline::core_y) / $outline::row_height) - 1}]
        lappend islands corridor [outline::snap_down [expr {$corridor_x - $width / 2.0}] $outline::site_width] [core_row $middle]
    }

    proc cell_name {island cell} {
        return spare_${island}_$cell
    }

    proc net_name {island tie} {
        return spare_${island}_$tie
    }
}
