instance,pin,net,use
spare_csr_spi_flop_0,CLK,clknet_leaf_251__00550_,log_site_off[0]
spare_csr_spi_flop_0,D,site_off_next_0,log_site_off[0]
spare_csr_spi_flop_0,RESET_B,site_off_reset_n,log_site_off[0]
spare_csr_spi_flop_0,Q,site_off_0,log_site_off[0]
spare_csr_spi_flop_0,Q_N,site_off_0_n,log_site_off[0]
spare_csr_spi_flop_1,CLK,clknet_leaf_251__00550_,log_site_off[1]
spare_csr_spi_flop_1,D,site_off_next_1,log_site_off[1]
spare_csr_spi_flop_1,RESET_B,site_off_reset_n,log_site_off[1]
spare_csr_spi_flop_1,Q_N,site_off_1_n,log_site_off[1]
spare_south_b_4_flop_0,CLK,clknet_leaf_664__00550_,log_site_off[2]
spare_south_b_4_flop_0,D,site_off_next_2,log_site_off[2]
spare_south_b_4_flop_0,RESET_B,site_off_reset_n,log_site_off[2]
spare_south_b_4_flop_0,Q,site_off_2,log_site_off[2]
spare_south_b_4_flop_1,CLK,clknet_leaf_664__00550_,log_site_off[3]
spare_south_b_4_flop_1,D,site_off_next_3,log_site_off[3]
spare_south_b_4_flop_1,RESET_B,site_off_reset_n,log_site_off[3]
spare_south_b_4_flop_1,Q,site_off_3,log_site_off[3]
spare_south_b_4_flop_1,Q_N,site_off_3_n,log_site_off[3]
spare_south_b_4_inv_1,A,net22173,reset held in test mode
spare_south_b_4_inv_1,Y,site_off_test_mode_n,reset held in test mode
spare_south_b_4_and2,A,net14439,reset held in test mode
spare_south_b_4_and2,B,site_off_test_mode_n,reset held in test mode
spare_south_b_4_and2,X,site_off_reset_n,reset held in test mode
spare_csr_spi_nor2_0,A,u_core.u_spi_target.command[6],address decode
spare_csr_spi_nor2_0,B,u_core.u_spi_target.command[5],address decode
spare_csr_spi_nor2_0,Y,site_off_address_65_clear,address decode
spare_csr_spi_nor2_1,A,u_core.u_spi_target.command[4],address decode
spare_csr_spi_nor2_1,B,net11233,address decode
spare_csr_spi_nor2_1,Y,site_off_address_43_clear,address decode
spare_csr_spi_nand2_1,A,site_off_address_65_clear,address decode
spare_csr_spi_nand2_1,B,site_off_address_43_clear,address decode
spare_csr_spi_nand2_1,Y,site_off_address_high_set,address decode
spare_south_a_4_nor2_0,A,site_off_address_high_set,address decode
spare_south_a_4_nor2_0,B,net16068,address decode
spare_south_a_4_nor2_0,Y,site_off_address_page,address decode
spare_csr_spi_and2,A,net11356,address decode
spare_csr_spi_and2,B,net11229,address decode
spare_csr_spi_and2,X,site_off_address_21_set,address decode
spare_south_a_4_and2,A,site_off_address_page,address decode
spare_south_a_4_and2,B,site_off_address_21_set,address decode
spare_south_a_4_and2,X,site_off_select,address decode
spare_south_a_4_nor2_1,A,net11356,address decode
spare_south_a_4_nor2_1,B,net11229,address decode
spare_south_a_4_nor2_1,Y,site_off_address_21_clear,address decode
spare_csr_spi_a21oi,A1,site_off_address_21_clear,address decode
spare_csr_spi_a21oi,A2,site_off_address_page,address decode
spare_csr_spi_a21oi,B1,spare_csr_spi_low_1,address decode
spare_csr_spi_a21oi,Y,site_off_select_id_n,address decode
spare_csr_spi_inv_1,A,site_off_select,address decode
spare_csr_spi_inv_1,Y,site_off_select_n,address decode
spare_south_a_4_nand2_0,A,u_core.u_spi_target.write_strobe,write enable
spare_south_a_4_nand2_0,B,site_off_select,write enable
spare_south_a_4_nand2_0,Y,site_off_write_n,write enable
spare_csr_spi_inv_0,A,site_off_write_n,write enable
spare_csr_spi_inv_0,Y,site_off_write,write enable
spare_csr_spi_mux2,A0,site_off_0,log_site_off[0] load
spare_csr_spi_mux2,A1,u_core.u_spi_target.data[0],log_site_off[0] load
spare_csr_spi_mux2,S,site_off_write,log_site_off[0] load
spare_csr_spi_mux2,X,site_off_next_0,log_site_off[0] load
spare_csr_spi_nand2_0,A,site_off_write,log_site_off[1] load
spare_csr_spi_nand2_0,B,u_core.u_spi_target.data[1],log_site_off[1] load
spare_csr_spi_nand2_0,Y,site_off_load_1_n,log_site_off[1] load
spare_csr_spi_o21ai,A1,site_off_write,log_site_off[1] load
spare_csr_spi_o21ai,A2,site_off_1_n,log_site_off[1] load
spare_csr_spi_o21ai,B1,site_off_load_1_n,log_site_off[1] load
spare_csr_spi_o21ai,Y,site_off_next_1,log_site_off[1] load
spare_south_b_4_mux2,A0,site_off_2,log_site_off[2] load
spare_south_b_4_mux2,A1,u_core.u_spi_target.data[2],log_site_off[2] load
spare_south_b_4_mux2,S,site_off_write,log_site_off[2] load
spare_south_b_4_mux2,X,site_off_next_2,log_site_off[2] load
spare_south_b_4_nand2_0,A,site_off_write,log_site_off[3] load
spare_south_b_4_nand2_0,B,u_core.u_spi_target.data[3],log_site_off[3] load
spare_south_b_4_nand2_0,Y,site_off_load_3_n,log_site_off[3] load
spare_south_b_4_o21ai,A1,site_off_write,log_site_off[3] load
spare_south_b_4_o21ai,A2,site_off_3_n,log_site_off[3] load
spare_south_b_4_o21ai,B1,site_off_load_3_n,log_site_off[3] load
spare_south_b_4_o21ai,Y,site_off_next_3,log_site_off[3] load
spare_south_b_4_nand2_1,A,site_off_select,read_data[0]
spare_south_b_4_nand2_1,B,site_off_0,read_data[0]
spare_south_b_4_nand2_1,Y,site_off_read_0_n,read_data[0]
spare_south_a_4_nand2_1,A,site_off_select_id_n,read_data[0]
spare_south_a_4_nand2_1,B,site_off_read_0_n,read_data[0]
spare_south_a_4_nand2_1,Y,site_off_term_0,read_data[0]
spare_csr_spi_xor2,A,_01992_,read_data[0]
spare_csr_spi_xor2,B,site_off_term_0,read_data[0]
spare_csr_spi_xor2,X,site_off_read_0,read_data[0]
u_core.u_csr.read_data[0]$_DFF_PN0_,D,site_off_read_0,read_data[0]
spare_south_a_4_o21ai,A1,site_off_select_n,read_data[1]
spare_south_a_4_o21ai,A2,site_off_1_n,read_data[1]
spare_south_a_4_o21ai,B1,site_off_select_id_n,read_data[1]
spare_south_a_4_o21ai,Y,site_off_term_1,read_data[1]
spare_south_a_4_xor2,A,_02185_,read_data[1]
spare_south_a_4_xor2,B,site_off_term_1,read_data[1]
spare_south_a_4_xor2,X,site_off_read_1,read_data[1]
u_core.u_csr.read_data[1]$_DFF_PN0_,D,site_off_read_1,read_data[1]
spare_south_a_4_mux2,A0,_02291_,read_data[2]
spare_south_a_4_mux2,A1,site_off_2,read_data[2]
spare_south_a_4_mux2,S,site_off_select,read_data[2]
spare_south_a_4_mux2,X,site_off_read_2,read_data[2]
u_core.u_csr.read_data[2]$_DFF_PN0_,D,site_off_read_2,read_data[2]
spare_south_a_4_a21oi,A1,site_off_select,read_data[3]
spare_south_a_4_a21oi,A2,site_off_3,read_data[3]
spare_south_a_4_a21oi,B1,_02378_,read_data[3]
spare_south_a_4_a21oi,Y,site_off_read_3_n,read_data[3]
spare_south_a_4_inv_0,A,site_off_read_3_n,read_data[3]
spare_south_a_4_inv_0,Y,site_off_read_3,read_data[3]
u_core.u_csr.read_data[3]$_DFF_PN0_,D,site_off_read_3,read_data[3]
spare_csr_spi_buf,A,site_off_0_n,long wire to the log writer
spare_csr_spi_buf,X,site_off_far_0_n,long wire to the log writer
spare_south_a_4_buf,A,site_off_1_n,long wire to the log writer
spare_south_a_4_buf,X,site_off_far_1_n,long wire to the log writer
spare_south_b_4_buf,A,site_off_2,long wire to the log writer
spare_south_b_4_buf,X,site_off_far_2,long wire to the log writer
spare_south_b_4_inv_0,A,site_off_3_n,long wire to the log writer
spare_south_b_4_inv_0,Y,site_off_far_3,long wire to the log writer
spare_log_writer_and2,A,u_core.u_site_reduce.site_flags[0],log decision
spare_log_writer_and2,B,site_off_far_0_n,log decision
spare_log_writer_and2,X,site_off_flag_0,log decision
_27688_,C,site_off_flag_0,log decision
spare_channel_4_and2,A,net11219,log decision
spare_channel_4_and2,B,site_off_far_1_n,log decision
spare_channel_4_and2,X,site_off_flag_1,log decision
_27688_,B,site_off_flag_1,log decision
spare_log_writer_mux2,A0,net11221,log decision
spare_log_writer_mux2,A1,spare_log_writer_low_2,log decision
spare_log_writer_mux2,S,site_off_far_2,log decision
spare_log_writer_mux2,X,site_off_flag_2,log decision
_27688_,D,site_off_flag_2,log decision
spare_channel_4_mux2,A0,net11223,log decision
spare_channel_4_mux2,A1,spare_channel_4_low_2,log decision
spare_channel_4_mux2,S,site_off_far_3,log decision
spare_channel_4_mux2,X,site_off_flag_3,log decision
_27688_,A,site_off_flag_3,log decision
