// Chip top with the pad ring around collagen_core.
module collagen_chip #(
    parameter int ALIGN_DEPTH = 80
) (
    input  wire         clk_core,
    input  wire         rst_n,
    input  wire         spi_sclk,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output wire         spi_miso,
    input  wire         test_mode,
    input  wire         scan_en,
    // Bus bits that reach only the inout pin of an input pad look unused to the linter.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire  [7:0]  rx0_data,
    input  wire         clk_rx0,
    input  wire  [7:0]  rx1_data,
    input  wire         clk_rx1,
    input  wire  [7:0]  rx2_data,
    input  wire         clk_rx2,
    input  wire  [3:0]  seq_data,
    input  wire         clk_seq,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire  [15:0] log_data,
    output wire         clk_out,
    output wire         log_valid,
    output wire  [3:0]  site_fail,
    input  wire         log_hold
);

    // The layout flow connects the pad supply pins, so the RTL leaves them out. The pad pin of an
    // input pad is inout in the kit's model but nothing inside drives it.
    /* verilator lint_off PINMISSING */
    /* verilator lint_off ASSIGNIN */

    // CORNERS
    (* keep *) sg13g2_Corner u_corner_sw ();
    (* keep *) sg13g2_Corner u_corner_se ();
    (* keep *) sg13g2_Corner u_corner_ne ();
    (* keep *) sg13g2_Corner u_corner_nw ();

    // SUPPLY PADS
    // south
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s2 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s2 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();

    // north
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n2 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n3 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n3 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n4 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n4 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();

    // west
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();

    // east
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();

    // WEST PADS
    logic p2c_clk_core;
    logic p2c_rst_n;
    logic p2c_spi_sclk;
    logic p2c_spi_cs_n;
    logic p2c_spi_mosi;
    logic c2p_spi_miso;
    logic p2c_test_mode;
    logic p2c_scan_en;

    sg13g2_IOPadIn u_pad_clk_core (.pad (clk_core), .p2c (p2c_clk_core));
    sg13g2_IOPadIn u_pad_rst_n (.pad (rst_n), .p2c (p2c_rst_n));
    sg13g2_IOPadIn u_pad_spi_sclk (.pad (spi_sclk), .p2c (p2c_spi_sclk));
    sg13g2_IOPadIn u_pad_spi_cs_n (.pad (spi_cs_n), .p2c (p2c_spi_cs_n));
    sg13g2_IOPadIn u_pad_spi_mosi (.pad (spi_mosi), .p2c (p2c_spi_mosi));
    sg13g2_IOPadOut16mA u_pad_spi_miso (.pad (spi_miso), .c2p (c2p_spi_miso));
    sg13g2_IOPadIn u_pad_test_mode (.pad (test_mode), .p2c (p2c_test_mode));
    // Only the scan chains that the flow stitches in read scan_en, so its pad is kept through synthesis.
    (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad (scan_en), .p2c (p2c_scan_en));

    // SOUTH PADS
    // Every lane data pad drives one identical buffer beside it, and the core and the scan taps read
    // the buffer, so all data pads of a lane see the same load.
    logic [7:0] p2c_rx0_data;
    logic [7:0] rx0_buffered;
    logic       p2c_clk_rx0;
    logic [7:0] p2c_rx1_data;
    logic [7:0] rx1_buffered;
    logic       p2c_clk_rx1;
    logic [7:0] p2c_rx2_data;
    logic [7:0] rx2_buffered;
    logic       p2c_clk_rx2;
    logic [3:0] p2c_seq_data;
    logic [3:0] seq_buffered;
    logic       p2c_clk_seq;

    sg13g2_IOPadIn u_pad_rx0_data_0 (.pad (rx0_data[0]), .p2c (p2c_rx0_data[0]));
    sg13g2_IOPadIn u_pad_rx0_data_1 (.pad (rx0_data[1]), .p2c (p2c_rx0_data[1]));
    sg13g2_IOPadIn u_pad_rx0_data_2 (.pad (rx0_data[2]), .p2c (p2c_rx0_data[2]));
    sg13g2_IOPadIn u_pad_rx0_data_3 (.pad (rx0_data[3]), .p2c (p2c_rx0_data[3]));
    sg13g2_IOPadIn u_pad_clk_rx0 (.pad (clk_rx0), .p2c (p2c_clk_rx0));
    sg13g2_IOPadIn u_pad_rx0_data_4 (.pad (rx0_data[4]), .p2c (p2c_rx0_data[4]));
    sg13g2_IOPadIn u_pad_rx0_data_5 (.pad (rx0_data[5]), .p2c (p2c_rx0_data[5]));
    sg13g2_IOPadIn u_pad_rx0_data_6 (.pad (rx0_data[6]), .p2c (p2c_rx0_data[6]));
    sg13g2_IOPadIn u_pad_rx0_data_7 (.pad (rx0_data[7]), .p2c (p2c_rx0_data[7]));

    pad_buffer u_buf_rx0_data_0 (.pad_in (p2c_rx0_data[0]), .core_out (rx0_buffered[0]));
    pad_buffer u_buf_rx0_data_1 (.pad_in (p2c_rx0_data[1]), .core_out (rx0_buffered[1]));
    pad_buffer u_buf_rx0_data_2 (.pad_in (p2c_rx0_data[2]), .core_out (rx0_buffered[2]));
    pad_buffer u_buf_rx0_data_3 (.pad_in (p2c_rx0_data[3]), .core_out (rx0_buffered[3]));
    pad_buffer u_buf_rx0_data_4 (.pad_in (p2c_rx0_data[4]), .core_out (rx0_buffered[4]));
    pad_buffer u_buf_rx0_data_5 (.pad_in (p2c_rx0_data[5]), .core_out (rx0_buffered[5]));
    pad_buffer u_buf_rx0_data_6 (.pad_in (p2c_rx0_data[6]), .core_out (rx0_buffered[6]));
    pad_buffer u_buf_rx0_data_7 (.pad_in (p2c_rx0_data[7]), .core_out (rx0_buffered[7]));

    sg13g2_IOPadIn u_pad_rx1_data_0 (.pad (rx1_data[0]), .p2c (p2c_rx1_data[0]));
    sg13g2_IOPadIn u_pad_rx1_data_1 (.pad (rx1_data[1]), .p2c (p2c_rx1_data[1]));
    sg13g2_IOPadIn u_pad_rx1_data_2 (.pad (rx1_data[2]), .p2c (p2c_rx1_data[2]));
    sg13g2_IOPadIn u_pad_rx1_data_3 (.pad (rx1_data[3]), .p2c (p2c_rx1_data[3]));
    sg13g2_IOPadIn u_pad_clk_rx1 (.pad (clk_rx1), .p2c (p2c_clk_rx1));
    sg13g2_IOPadIn u_pad_rx1_data_4 (.pad (rx1_data[4]), .p2c (p2c_rx1_data[4]));
    sg13g2_IOPadIn u_pad_rx1_data_5 (.pad (rx1_data[5]), .p2c (p2c_rx1_data[5]));
    sg13g2_IOPadIn u_pad_rx1_data_6 (.pad (rx1_data[6]), .p2c (p2c_rx1_data[6]));
    sg13g2_IOPadIn u_pad_rx1_data_7 (.pad (rx1_data[7]), .p2c (p2c_rx1_data[7]));

    pad_buffer u_buf_rx1_data_0 (.pad_in (p2c_rx1_data[0]), .core_out (rx1_buffered[0]));
    pad_buffer u_buf_rx1_data_1 (.pad_in (p2c_rx1_data[1]), .core_out (rx1_buffered[1]));
    pad_buffer u_buf_rx1_data_2 (.pad_in (p2c_rx1_data[2]), .core_out (rx1_buffered[2]));
    pad_buffer u_buf_rx1_data_3 (.pad_in (p2c_rx1_data[3]), .core_out (rx1_buffered[3]));
    pad_buffer u_buf_rx1_data_4 (.pad_in (p2c_rx1_data[4]), .core_out (rx1_buffered[4]));
    pad_buffer u_buf_rx1_data_5 (.pad_in (p2c_rx1_data[5]), .core_out (rx1_buffered[5]));
    pad_buffer u_buf_rx1_data_6 (.pad_in (p2c_rx1_data[6]), .core_out (rx1_buffered[6]));
    pad_buffer u_buf_rx1_data_7 (.pad_in (p2c_rx1_data[7]), .core_out (rx1_buffered[7]));

    sg13g2_IOPadIn u_pad_rx2_data_0 (.pad (rx2_data[0]), .p2c (p2c_rx2_data[0]));
    sg13g2_IOPadIn u_pad_rx2_data_1 (.pad (rx2_data[1]), .p2c (p2c_rx2_data[1]));
    sg13g2_IOPadIn u_pad_rx2_data_2 (.pad (rx2_data[2]), .p2c (p2c_rx2_data[2]));
    sg13g2_IOPadIn u_pad_rx2_data_3 (.pad (rx2_data[3]), .p2c (p2c_rx2_data[3]));
    sg13g2_IOPadIn u_pad_clk_rx2 (.pad (clk_rx2), .p2c (p2c_clk_rx2));
    sg13g2_IOPadIn u_pad_rx2_data_4 (.pad (rx2_data[4]), .p2c (p2c_rx2_data[4]));
    sg13g2_IOPadIn u_pad_rx2_data_5 (.pad (rx2_data[5]), .p2c (p2c_rx2_data[5]));
    sg13g2_IOPadIn u_pad_rx2_data_6 (.pad (rx2_data[6]), .p2c (p2c_rx2_data[6]));
    sg13g2_IOPadIn u_pad_rx2_data_7 (.pad (rx2_data[7]), .p2c (p2c_rx2_data[7]));

    pad_buffer u_buf_rx2_data_0 (.pad_in (p2c_rx2_data[0]), .core_out (rx2_buffered[0]));
    pad_buffer u_buf_rx2_data_1 (.pad_in (p2c_rx2_data[1]), .core_out (rx2_buffered[1]));
    pad_buffer u_buf_rx2_data_2 (.pad_in (p2c_rx2_data[2]), .core_out (rx2_buffered[2]));
    pad_buffer u_buf_rx2_data_3 (.pad_in (p2c_rx2_data[3]), .core_out (rx2_buffered[3]));
    pad_buffer u_buf_rx2_data_4 (.pad_in (p2c_rx2_data[4]), .core_out (rx2_buffered[4]));
    pad_buffer u_buf_rx2_data_5 (.pad_in (p2c_rx2_data[5]), .core_out (rx2_buffered[5]));
    pad_buffer u_buf_rx2_data_6 (.pad_in (p2c_rx2_data[6]), .core_out (rx2_buffered[6]));
    pad_buffer u_buf_rx2_data_7 (.pad_in (p2c_rx2_data[7]), .core_out (rx2_buffered[7]));

    sg13g2_IOPadIn u_pad_seq_data_0 (.pad (seq_data[0]), .p2c (p2c_seq_data[0]));
    sg13g2_IOPadIn u_pad_seq_data_1 (.pad (seq_data[1]), .p2c (p2c_seq_data[1]));
    sg13g2_IOPadIn u_pad_clk_seq (.pad (clk_seq), .p2c (p2c_clk_seq));
    sg13g2_IOPadIn u_pad_seq_data_2 (.pad (seq_data[2]), .p2c (p2c_seq_data[2]));
    sg13g2_IOPadIn u_pad_seq_data_3 (.pad (seq_data[3]), .p2c (p2c_seq_data[3]));

    pad_buffer u_buf_seq_data_0 (.pad_in (p2c_seq_data[0]), .core_out (seq_buffered[0]));
    pad_buffer u_buf_seq_data_1 (.pad_in (p2c_seq_data[1]), .core_out (seq_buffered[1]));
    pad_buffer u_buf_seq_data_2 (.pad_in (p2c_seq_data[2]), .core_out (seq_buffered[2]));
    pad_buffer u_buf_seq_data_3 (.pad_in (p2c_seq_data[3]), .core_out (seq_buffered[3]));

    // NORTH PADS
    logic [15:0] c2p_log_data;
    logic        c2p_clk_out;
    logic        c2p_log_valid;
    logic [3:0]  c2p_site_fail;
    logic        p2c_log_hold;

    sg13g2_IOPadOut30mA u_pad_log_data_0 (.pad (log_data[0]), .c2p (c2p_log_data[0]));
    sg13g2_IOPadOut30mA u_pad_log_data_1 (.pad (log_data[1]), .c2p (c2p_log_data[1]));
    sg13g2_IOPadOut30mA u_pad_log_data_2 (.pad (log_data[2]), .c2p (c2p_log_data[2]));
    sg13g2_IOPadOut30mA u_pad_log_data_3 (.pad (log_data[3]), .c2p (c2p_log_data[3]));
    sg13g2_IOPadOut30mA u_pad_log_data_4 (.pad (log_data[4]), .c2p (c2p_log_data[4]));
    sg13g2_IOPadOut30mA u_pad_log_data_5 (.pad (log_data[5]), .c2p (c2p_log_data[5]));
    sg13g2_IOPadOut30mA u_pad_log_data_6 (.pad (log_data[6]), .c2p (c2p_log_data[6]));
    sg13g2_IOPadOut30mA u_pad_log_data_7 (.pad (log_data[7]), .c2p (c2p_log_data[7]));
    sg13g2_IOPadOut30mA u_pad_clk_out (.pad (clk_out), .c2p (c2p_clk_out));
    sg13g2_IOPadOut30mA u_pad_log_data_8 (.pad (log_data[8]), .c2p (c2p_log_data[8]));
    sg13g2_IOPadOut30mA u_pad_log_data_9 (.pad (log_data[9]), .c2p (c2p_log_data[9]));
    sg13g2_IOPadOut30mA u_pad_log_data_10 (.pad (log_data[10]), .c2p (c2p_log_data[10]));
    sg13g2_IOPadOut30mA u_pad_log_data_11 (.pad (log_data[11]), .c2p (c2p_log_data[11]));
    sg13g2_IOPadOut30mA u_pad_log_data_12 (.pad (log_data[12]), .c2p (c2p_log_data[12]));
    sg13g2_IOPadOut30mA u_pad_log_data_13 (.pad (log_data[13]), .c2p (c2p_log_data[13]));
    sg13g2_IOPadOut30mA u_pad_log_data_14 (.pad (log_data[14]), .c2p (c2p_log_data[14]));
    sg13g2_IOPadOut30mA u_pad_log_data_15 (.pad (log_data[15]), .c2p (c2p_log_data[15]));
    sg13g2_IOPadOut30mA u_pad_log_valid (.pad (log_valid), .c2p (c2p_log_valid));
    sg13g2_IOPadOut30mA u_pad_site_fail_0 (.pad (site_fail[0]), .c2p (c2p_site_fail[0]));
    sg13g2_IOPadOut30mA u_pad_site_fail_1 (.pad (site_fail[1]), .c2p (c2p_site_fail[1]));
    sg13g2_IOPadOut30mA u_pad_site_fail_2 (.pad (site_fail[2]), .c2p (c2p_site_fail[2]));
    sg13g2_IOPadOut30mA u_pad_site_fail_3 (.pad (site_fail[3]), .c2p (c2p_site_fail[3]));
    sg13g2_IOPadIn u_pad_log_hold (.pad (log_hold), .p2c (p2c_log_hold));

    /* verilator lint_on ASSIGNIN */
    /* verilator lint_on PINMISSING */

    // CORE
    collagen_core #(
        .ALIGN_DEPTH (ALIGN_DEPTH)
    ) u_core (
        .clk_core  (p2c_clk_core),
        .rst_n     (p2c_rst_n),
        .test_mode (p2c_test_mode),
        .scan_en   (p2c_scan_en),
        .scan_in   ({seq_buffered, rx2_buffered[3:0], rx1_buffered[3:0], rx0_buffered[3:0]}),
        .spi_sclk  (p2c_spi_sclk),
        .spi_cs_n  (p2c_spi_cs_n),
        .spi_mosi  (p2c_spi_mosi),
        .spi_miso  (c2p_spi_miso),
        .rx0_data  (rx0_buffered),
        .clk_rx0   (p2c_clk_rx0),
        .rx1_data  (rx1_buffered),
        .clk_rx1   (p2c_clk_rx1),
        .rx2_data  (rx2_buffered),
        .clk_rx2   (p2c_clk_rx2),
        .seq_data  (seq_buffered),
        .clk_seq   (p2c_clk_seq),
        .log_hold  (p2c_log_hold),
        .clk_out   (c2p_clk_out),
        .log_data  (c2p_log_data),
        .log_valid (c2p_log_valid),
        .site_fail (c2p_site_fail)
    );

endmodule
