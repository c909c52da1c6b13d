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

    # ISLANDS
    # name and lower left corner in um. The grid covers the south band in two rows of eight,
    # the datapath channel and the north band in rows of seven, so that every row site lies
    # within 250 um of an island's centre. The last eight stand beside the capture registers
    # of each lane, the lane step, the CSR and SPI target, the log writer and the drain.
    variable islands {
        south_a_0       540.96   461.16
        south_a_1       952.32   461.16
        south_a_2      1363.68   461.16
        south_a_3      1775.04   461.16
        south_a_4      2186.40   461.16
        south_a_5      2597.76   461.16
        south_a_6      3009.12   461.16
        south_a_7      3420.48   461.16
        south_b_0       540.96   676.62
        south_b_1       952.32   676.62
        south_b_2      1363.68   676.62
        south_b_3      1775.04   676.62
        south_b_4      2186.40   676.62
        south_b_5      2597.76   676.62
        south_b_6      3009.12   676.62
        south_b_7      3420.48   676.62
        channel_0       570.24  1062.18
        channel_1      1040.16  1062.18
        channel_2      1510.56  1062.18
        channel_3      1980.48  1062.18
        channel_4      2450.88  1062.18
        channel_5      2921.28  1062.18
        channel_6      3391.20  1062.18
        north_0         570.24  1372.14
        north_1        1040.16  1372.14
        north_2        1510.56  1372.14
        north_3        1980.48  1372.14
        north_4        2450.88  1372.14
        north_5        2921.28  1372.14
        north_6        3391.20  1372.14
        lane_rx0        810.72   374.22
        lane_rx1       1692.00   374.22
        lane_rx2       2571.84   374.22
        lane_seq       3293.28   374.22
        step           3106.08   487.62
        csr_spi        2100.00   498.96
        log_writer     2242.08  1054.62
        drain          2139.84  1349.46
    }
    variable reach 250.0                  ;# um from any row site to the nearest island centre

    proc cell_name {island cell} {
        return spare_${island}_$cell
    }

    proc net_name {island tie} {
        return spare_${island}_$tie
    }
}
