// Stitched netlist of 16 short scan chains, as for the scan flush check, with registers off the
// chains as a metal ECO leaves them: an unused spare flop on its tie cells, a spare flop in use
// and a plain register, both named in the exclusion table scan_spares.csv.
module collagen_chip (clk_core, rst_n, spi_sclk, spi_cs_n, spi_mosi, spi_miso, test_mode, scan_en,
    rx0_data, clk_rx0, rx1_data, clk_rx1, rx2_data, clk_rx2, seq_data, clk_seq,
    log_data, clk_out, log_valid, site_fail, log_hold);
  input clk_core;
  input rst_n;
  input spi_sclk;
  input spi_cs_n;
  input spi_mosi;
  output spi_miso;
  input test_mode;
  input scan_en;
  input [7:0] rx0_data;
  input clk_rx0;
  input [7:0] rx1_data;
  input clk_rx1;
  input [7:0] rx2_data;
  input clk_rx2;
  input [3:0] seq_data;
  input clk_seq;
  output [15:0] log_data;
  output clk_out;
  output log_valid;
  output [3:0] site_fail;
  input log_hold;

  wire clk_pad;
  wire clk_root;
  wire clk_leaf;
  wire rst_pad;
  wire scan_en_pad;
  wire data_low;

  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(clk_pad));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_pad));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_pad));
  sg13g2_buf_8 u_clock_root (.A(clk_pad), .X(clk_root));
  sg13g2_buf_2 u_clock_leaf (.A(clk_root), .X(clk_leaf));
  sg13g2_tielo u_data_low (.L_LO(data_low));

  // chain 0
  wire chain0_pad;
  wire chain0_in;
  wire chain0_q0;
  sg13g2_IOPadIn u_pad_rx0_data_0 (.pad(rx0_data[0]), .p2c(chain0_pad));
  sg13g2_buf_4 u_buffer_rx0_data_0 (.A(chain0_pad), .X(chain0_in));
  sg13g2_sdfrbpq_1 u_chain0_flop0 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain0_in), .SCE(scan_en_pad), .Q(chain0_q0));
  sg13g2_IOPadOut30mA u_pad_log_data_0 (.c2p(chain0_q0), .pad(log_data[0]));

  // chain 1
  wire chain1_pad;
  wire chain1_in;
  wire chain1_q0;
  wire chain1_q1;
  sg13g2_IOPadIn u_pad_rx0_data_1 (.pad(rx0_data[1]), .p2c(chain1_pad));
  sg13g2_buf_4 u_buffer_rx0_data_1 (.A(chain1_pad), .X(chain1_in));
  sg13g2_sdfrbpq_1 u_chain1_flop0 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain1_in), .SCE(scan_en_pad), .Q(chain1_q0));
  sg13g2_sdfrbpq_1 u_chain1_flop1 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain1_q0), .SCE(scan_en_pad), .Q(chain1_q1));
  sg13g2_IOPadOut30mA u_pad_log_data_1 (.c2p(chain1_q1), .pad(log_data[1]));

  // chain 2
  wire chain2_pad;
  wire chain2_in;
  wire chain2_q0;
  wire chain2_q1;
  wire chain2_q2;
  sg13g2_IOPadIn u_pad_rx0_data_2 (.pad(rx0_data[2]), .p2c(chain2_pad));
  sg13g2_buf_4 u_buffer_rx0_data_2 (.A(chain2_pad), .X(chain2_in));
  sg13g2_sdfrbpq_1 u_chain2_flop0 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain2_in), .SCE(scan_en_pad), .Q(chain2_q0));
  sg13g2_sdfrbpq_1 u_chain2_flop1 (.CLK(clk_leaf), .D(data_low), .RESET_B(rst_pad), .SCD(chain2_q0), .SCE(scan_en_pad), .Q(chain2_q1));
  sg13g2_sdfrbpq_1 u_chain2_flop2 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain2_q1), .SCE(scan_en_pad), .Q(chain2_q2));
  sg13g2_IOPadOut30mA u_pad_log_data_2 (.c2p(chain2_q2), .pad(log_data[2]));

  // chain 3
  wire chain3_pad;
  wire chain3_in;
  wire chain3_q0;
  sg13g2_IOPadIn u_pad_rx0_data_3 (.pad(rx0_data[3]), .p2c(chain3_pad));
  sg13g2_buf_4 u_buffer_rx0_data_3 (.A(chain3_pad), .X(chain3_in));
  sg13g2_sdfrbpq_1 u_chain3_flop0 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain3_in), .SCE(scan_en_pad), .Q(chain3_q0));
  sg13g2_IOPadOut30mA u_pad_log_data_3 (.c2p(chain3_q0), .pad(log_data[3]));

  // chain 4
  wire chain4_pad;
  wire chain4_in;
  wire chain4_q0;
  wire chain4_q1;
  wire chain4_lockup;
  sg13g2_IOPadIn u_pad_rx1_data_0 (.pad(rx1_data[0]), .p2c(chain4_pad));
  sg13g2_buf_4 u_buffer_rx1_data_0 (.A(chain4_pad), .X(chain4_in));
  sg13g2_sdfrbpq_1 u_chain4_flop0 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain4_in), .SCE(scan_en_pad), .Q(chain4_q0));
  sg13g2_dllrq_1 u_chain4_lockup (.D(chain4_q0), .GATE_N(clk_root), .RESET_B(rst_pad), .Q(chain4_lockup));
  sg13g2_sdfrbpq_1 u_chain4_flop1 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain4_lockup), .SCE(scan_en_pad), .Q(chain4_q1));
  sg13g2_IOPadOut30mA u_pad_log_data_4 (.c2p(chain4_q1), .pad(log_data[4]));

  // chain 5
  wire chain5_pad;
  wire chain5_in;
  wire chain5_q0;
  wire chain5_q1;
  wire chain5_q2;
  sg13g2_IOPadIn u_pad_rx1_data_1 (.pad(rx1_data[1]), .p2c(chain5_pad));
  sg13g2_buf_4 u_buffer_rx1_data_1 (.A(chain5_pad), .X(chain5_in));
  sg13g2_sdfrbpq_1 u_chain5_flop0 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain5_in), .SCE(scan_en_pad), .Q(chain5_q0));
  sg13g2_sdfrbpq_1 u_chain5_flop1 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain5_q0), .SCE(scan_en_pad), .Q(chain5_q1));
  sg13g2_sdfrbpq_1 u_chain5_flop2 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain5_q1), .SCE(scan_en_pad), .Q(chain5_q2));
  sg13g2_IOPadOut30mA u_pad_log_data_5 (.c2p(chain5_q2), .pad(log_data[5]));

  // chain 6
  wire chain6_pad;
  wire chain6_in;
  wire chain6_q0;
  sg13g2_IOPadIn u_pad_rx1_data_2 (.pad(rx1_data[2]), .p2c(chain6_pad));
  sg13g2_buf_4 u_buffer_rx1_data_2 (.A(chain6_pad), .X(chain6_in));
  sg13g2_sdfrbpq_1 u_chain6_flop0 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain6_in), .SCE(scan_en_pad), .Q(chain6_q0));
  sg13g2_IOPadOut30mA u_pad_log_data_6 (.c2p(chain6_q0), .pad(log_data[6]));

  // chain 7
  wire chain7_pad;
  wire chain7_in;
  wire chain7_q0;
  wire chain7_q1;
  sg13g2_IOPadIn u_pad_rx1_data_3 (.pad(rx1_data[3]), .p2c(chain7_pad));
  sg13g2_buf_4 u_buffer_rx1_data_3 (.A(chain7_pad), .X(chain7_in));
  sg13g2_sdfrbpq_1 u_chain7_flop0 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain7_in), .SCE(scan_en_pad), .Q(chain7_q0));
  sg13g2_sdfrbpq_1 u_chain7_flop1 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain7_q0), .SCE(scan_en_pad), .Q(chain7_q1));
  sg13g2_IOPadOut30mA u_pad_log_data_7 (.c2p(chain7_q1), .pad(log_data[7]));

  // chain 8
  wire chain8_pad;
  wire chain8_in;
  wire chain8_q0;
  wire chain8_q1;
  wire chain8_q2;
  sg13g2_IOPadIn u_pad_rx2_data_0 (.pad(rx2_data[0]), .p2c(chain8_pad));
  sg13g2_buf_4 u_buffer_rx2_data_0 (.A(chain8_pad), .X(chain8_in));
  sg13g2_sdfrbpq_1 u_chain8_flop0 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain8_in), .SCE(scan_en_pad), .Q(chain8_q0));
  sg13g2_sdfrbpq_1 u_chain8_flop1 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain8_q0), .SCE(scan_en_pad), .Q(chain8_q1));
  sg13g2_sdfrbpq_1 u_chain8_flop2 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain8_q1), .SCE(scan_en_pad), .Q(chain8_q2));
  sg13g2_IOPadOut30mA u_pad_log_data_8 (.c2p(chain8_q2), .pad(log_data[8]));

  // chain 9
  wire chain9_pad;
  wire chain9_in;
  wire chain9_q0;
  sg13g2_IOPadIn u_pad_rx2_data_1 (.pad(rx2_data[1]), .p2c(chain9_pad));
  sg13g2_buf_4 u_buffer_rx2_data_1 (.A(chain9_pad), .X(chain9_in));
  sg13g2_sdfrbpq_1 u_chain9_flop0 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain9_in), .SCE(scan_en_pad), .Q(chain9_q0));
  sg13g2_IOPadOut30mA u_pad_log_data_9 (.c2p(chain9_q0), .pad(log_data[9]));

  // chain 10
  wire chain10_pad;
  wire chain10_in;
  wire chain10_q0;
  wire chain10_q1;
  sg13g2_IOPadIn u_pad_rx2_data_2 (.pad(rx2_data[2]), .p2c(chain10_pad));
  sg13g2_buf_4 u_buffer_rx2_data_2 (.A(chain10_pad), .X(chain10_in));
  sg13g2_sdfrbpq_1 u_chain10_flop0 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain10_in), .SCE(scan_en_pad), .Q(chain10_q0));
  sg13g2_sdfrbpq_1 u_chain10_flop1 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain10_q0), .SCE(scan_en_pad), .Q(chain10_q1));
  sg13g2_IOPadOut30mA u_pad_log_data_10 (.c2p(chain10_q1), .pad(log_data[10]));

  // chain 11
  wire chain11_pad;
  wire chain11_in;
  wire chain11_q0;
  wire chain11_q1;
  wire chain11_q2;
  sg13g2_IOPadIn u_pad_rx2_data_3 (.pad(rx2_data[3]), .p2c(chain11_pad));
  sg13g2_buf_4 u_buffer_rx2_data_3 (.A(chain11_pad), .X(chain11_in));
  sg13g2_sdfrbpq_1 u_chain11_flop0 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain11_in), .SCE(scan_en_pad), .Q(chain11_q0));
  sg13g2_sdfrbpq_1 u_chain11_flop1 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain11_q0), .SCE(scan_en_pad), .Q(chain11_q1));
  sg13g2_sdfrbpq_1 u_chain11_flop2 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain11_q1), .SCE(scan_en_pad), .Q(chain11_q2));
  sg13g2_IOPadOut30mA u_pad_log_data_11 (.c2p(chain11_q2), .pad(log_data[11]));

  // chain 12
  wire chain12_pad;
  wire chain12_in;
  wire chain12_q0;
  sg13g2_IOPadIn u_pad_seq_data_0 (.pad(seq_data[0]), .p2c(chain12_pad));
  sg13g2_buf_4 u_buffer_seq_data_0 (.A(chain12_pad), .X(chain12_in));
  sg13g2_sdfrbpq_1 u_chain12_flop0 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain12_in), .SCE(scan_en_pad), .Q(chain12_q0));
  sg13g2_IOPadOut30mA u_pad_log_data_12 (.c2p(chain12_q0), .pad(log_data[12]));

  // chain 13
  wire chain13_pad;
  wire chain13_in;
  wire chain13_q0;
  wire chain13_q1;
  sg13g2_IOPadIn u_pad_seq_data_1 (.pad(seq_data[1]), .p2c(chain13_pad));
  sg13g2_buf_4 u_buffer_seq_data_1 (.A(chain13_pad), .X(chain13_in));
  sg13g2_sdfrbpq_1 u_chain13_flop0 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain13_in), .SCE(scan_en_pad), .Q(chain13_q0));
  sg13g2_sdfrbpq_1 u_chain13_flop1 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain13_q0), .SCE(scan_en_pad), .Q(chain13_q1));
  sg13g2_IOPadOut30mA u_pad_log_data_13 (.c2p(chain13_q1), .pad(log_data[13]));

  // chain 14
  wire chain14_pad;
  wire chain14_in;
  wire chain14_q0;
  wire chain14_q1;
  wire chain14_q2;
  sg13g2_IOPadIn u_pad_seq_data_2 (.pad(seq_data[2]), .p2c(chain14_pad));
  sg13g2_buf_4 u_buffer_seq_data_2 (.A(chain14_pad), .X(chain14_in));
  sg13g2_sdfrbpq_1 u_chain14_flop0 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain14_in), .SCE(scan_en_pad), .Q(chain14_q0));
  sg13g2_sdfrbpq_1 u_chain14_flop1 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain14_q0), .SCE(scan_en_pad), .Q(chain14_q1));
  sg13g2_sdfrbpq_1 u_chain14_flop2 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain14_q1), .SCE(scan_en_pad), .Q(chain14_q2));
  sg13g2_IOPadOut30mA u_pad_log_data_14 (.c2p(chain14_q2), .pad(log_data[14]));

  // chain 15
  wire chain15_pad;
  wire chain15_in;
  wire chain15_q0;
  sg13g2_IOPadIn u_pad_seq_data_3 (.pad(seq_data[3]), .p2c(chain15_pad));
  sg13g2_buf_4 u_buffer_seq_data_3 (.A(chain15_pad), .X(chain15_in));
  sg13g2_sdfrbpq_1 u_chain15_flop0 (.CLK(clk_root), .D(data_low), .RESET_B(rst_pad), .SCD(chain15_in), .SCE(scan_en_pad), .Q(chain15_q0));
  sg13g2_IOPadOut30mA u_pad_log_data_15 (.c2p(chain15_q0), .pad(log_data[15]));

  // off the chains
  wire spare_low;
  wire spare_high;
  wire spare_used;
  sg13g2_tielo spare_island_tie_low (.L_LO(spare_low));
  sg13g2_tiehi spare_island_tie_high (.L_HI(spare_high));
  sg13g2_dfrbp_1 spare_island_flop_0 (.CLK(spare_low), .D(spare_low), .RESET_B(spare_high));
  sg13g2_dfrbp_1 spare_island_flop_1 (.CLK(clk_root), .D(chain0_in), .RESET_B(rst_pad), .Q(spare_used));
  sg13g2_dfrbpq_1 u_kept_flop (.CLK(clk_root), .D(spare_used), .RESET_B(rst_pad));
endmodule
