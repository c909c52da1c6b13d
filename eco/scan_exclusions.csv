register,reason
spare_csr_spi_flop_0,"log_site_off[0], a spare flop without a scan input; held in reset while test_mode is 1"
spare_csr_spi_flop_1,"log_site_off[1], a spare flop without a scan input; held in reset while test_mode is 1"
spare_south_b_4_flop_0,"log_site_off[2], a spare flop without a scan input; held in reset while test_mode is 1"
spare_south_b_4_flop_1,"log_site_off[3], a spare flop without a scan input; held in reset while test_mode is 1"
