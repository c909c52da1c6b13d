// Fail-capture core that joins the lanes, lockstep, alignment, site flags, locate results, log FIFO and SPI.
module collagen_core #(
    parameter int ALIGN_DEPTH = 80
) (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        test_mode,

    // The flow stitches the scan chains into the netlist, so the RTL leaves these inputs unread.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */

    // SPI
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,

    // receive lanes
    input  logic [7:0]  rx0_data,
    input  logic        clk_rx0,
    input  logic [7:0]  rx1_data,
    input  logic        clk_rx1,
    input  logic [7:0]  rx2_data,
    input  logic        clk_rx2,
    input  logic [3:0]  seq_data,
    input  logic        clk_seq,

    // drain port
    input  logic        log_hold,
    output logic        clk_out,
    output logic [15:0] log_data,
    output logic        log_valid,
    output logic [3:0]  site_fail
);

    // CORE RESET
    logic core_rst_n;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    // LANE CLOCK ROOTS
    logic [3:0] lane_clk;

    clock_mux u_clk_rx0_mux (
        .func_clk  (clk_rx0),
        .test_clk  (clk_core),
        .test_mode (test_mode),
        .clk       (lane_clk[0])
    );

    clock_mux u_clk_rx1_mux (
        .func_clk  (clk_rx1),
        .test_clk  (clk_core),
        .test_mode (test_mode),
        .clk       (lane_clk[1])
    );

    clock_mux u_clk_rx2_mux (
        .func_clk  (clk_rx2),
        .test_clk  (clk_core),
        .test_mode (test_mode),
        .clk       (lane_clk[2])
    );

    clock_mux u_clk_seq_mux (
        .func_clk  (clk_seq),
        .test_clk  (clk_core),
        .test_mode (test_mode),
        .clk       (lane_clk[3])
    );

    // CONFIGURATION AND STATUS NETS
    logic [2:0]   lane_enable;
    logic [2:0]   lane_reset;
    logic [167:0] delays;
    logic [95:0]  site_masks;
    logic [3:0]   log_site_off;
    logic         clear_results;
    logic         lost_clear;
    logic         overflow_clear;
    logic [2:0]   clear_dropped;
    logic [2:0]   clear_lane_overflow;
    logic         clear_seq_overflow;
    logic [2:0]   clear_slipped;
    logic [2:0]   lane_joined;
    logic [2:0]   lane_dropped;
    logic [2:0]   lane_overflow;
    logic         seq_overflow;
    logic [2:0]   lane_slipped;
    logic         seq_synced;

    // RECEIVE LANES
    logic [2:0]  rx_rst_n;
    logic [14:0] rx_count;
    logic [2:0]  rx_not_empty;
    logic [2:0]  rx_deep;
    logic [23:0] rx_head;
    logic [2:0]  rx_overflow;
    logic [2:0]  rx_pop;
    logic [4:0]  seq_count;
    logic        seq_not_empty;
    logic        seq_deep;
    logic [3:0]  seq_head;
    logic        seq_lane_overflow;
    logic        seq_pop;

    lane_rx #(
        .WIDTH (8)
    ) u_rx0 (
        .lane_clk  (lane_clk[0]),
        .data_in   (rx0_data),
        .clk       (clk_core),
        .rst_n     (rx_rst_n[0]),
        .test_mode (test_mode),
        .pop       (rx_pop[0]),
        .count     (rx_count[4:0]),
        .not_empty (rx_not_empty[0]),
        .deep      (rx_deep[0]),
        .head      (rx_head[7:0]),
        .overflow  (rx_overflow[0])
    );

    lane_rx #(
        .WIDTH (8)
    ) u_rx1 (
        .lane_clk  (lane_clk[1]),
        .data_in   (rx1_data),
        .clk       (clk_core),
        .rst_n     (rx_rst_n[1]),
        .test_mode (test_mode),
        .pop       (rx_pop[1]),
        .count     (rx_count[9:5]),
        .not_empty (rx_not_empty[1]),
        .deep      (rx_deep[1]),
        .head      (rx_head[15:8]),
        .overflow  (rx_overflow[1])
    );

    lane_rx #(
        .WIDTH (8)
    ) u_rx2 (
        .lane_clk  (lane_clk[2]),
        .data_in   (rx2_data),
        .clk       (clk_core),
        .rst_n     (rx_rst_n[2]),
        .test_mode (test_mode),
        .pop       (rx_pop[2]),
        .count     (rx_count[14:10]),
        .not_empty (rx_not_empty[2]),
        .deep      (rx_deep[2]),
        .head      (rx_head[23:16]),
        .overflow  (rx_overflow[2])
    );

    lane_rx #(
        .WIDTH (4)
    ) u_seq (
        .lane_clk  (lane_clk[3]),
        .data_in   (seq_data),
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .pop       (seq_pop),
        .count     (seq_count),
        .not_empty (seq_not_empty),
        .deep      (seq_deep),
        .head      (seq_head),
        .overflow  (seq_lane_overflow)
    );

    // LOCKSTEP (P0)
    logic        p0_step;
    logic [3:0]  p0_nibble;
    logic [23:0] p0_fails;
    logic [2:0]  p0_joined;

    lane_step u_step (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .lane_enable        (lane_enable),
        .lane_reset         (lane_reset),
        .lane_rst_n         (rx_rst_n),
        .rx_count           (rx_count),
        .rx_not_empty       (rx_not_empty),
        .rx_deep            (rx_deep),
        .rx_head            (rx_head),
        .rx_overflow        (rx_overflow),
        .rx_pop             (rx_pop),
        .seq_count          (seq_count),
        .seq_not_empty      (seq_not_empty),
        .seq_deep           (seq_deep),
        .seq_head           (seq_head),
        .seq_overflow       (seq_lane_overflow),
        .seq_pop            (seq_pop),
        .step_valid         (p0_step),
        .nibble             (p0_nibble),
        .fails              (p0_fails),
        .joined             (p0_joined),
        .clear_dropped      (clear_dropped),
        .clear_overflow     (clear_lane_overflow),
        .clear_seq_overflow (clear_seq_overflow),
        .clear_slipped      (clear_slipped),
        .lane_joined        (lane_joined),
        .lane_dropped       (lane_dropped),
        .lane_overflow      (lane_overflow),
        .seq_overflowed     (seq_overflow),
        .lane_slipped       (lane_slipped)
    );

    // SEQUENCER DECODE AND ALIGNMENT (P1)
    logic        p1_step;
    logic        p1_running;
    logic [39:0] p1_cycle;
    logic [23:0] p1_address;
    logic [3:0]  p1_nibble;
    logic [2:0]  p1_joined;
    logic [23:0] p1_fails;

    seq_decode u_seq_decode (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .step_in    (p0_step),
        .nibble_in  (p0_nibble),
        .joined_in  (p0_joined),
        .step_valid (p1_step),
        .running    (p1_running),
        .cycle      (p1_cycle),
        .address    (p1_address),
        .nibble     (p1_nibble),
        .joined     (p1_joined),
        .synced     (seq_synced)
    );

    for (genvar l = 0; l < 3; l++) begin : g_lane
        align #(
            .ALIGN_DEPTH (ALIGN_DEPTH)
        ) u_align (
            .clk        (clk_core),
            .rst_n      (core_rst_n),
            .test_mode  (test_mode),
            .step_valid (p0_step),
            .fail_in    (p0_fails[8 * l +: 8]),
            .delay      (delays[56 * l +: 56]),
            .fail_out   (p1_fails[8 * l +: 8])
        );
    end

    // SITE FLAGS (P2, P3)
    logic [3:0]  p3_flags_next;
    logic [3:0]  p3_flags;
    logic [39:0] p3_cycle;
    logic [23:0] p3_address;
    logic [23:0] p3_pins;
    logic [95:0] p3_site_pins;
    logic [3:0]  p3_nibble;
    logic [2:0]  p3_joined;

    site_reduce u_site_reduce (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .site_mask       (site_masks),
        .step_valid_in   (p1_step),
        .running_in      (p1_running),
        .fails_in        (p1_fails),
        .cycle_in        (p1_cycle),
        .address_in      (p1_address),
        .nibble_in       (p1_nibble),
        .joined_in       (p1_joined),
        .site_flags_next (p3_flags_next),
        .site_flags      (p3_flags),
        .cycle           (p3_cycle),
        .address         (p3_address),
        .pins            (p3_pins),
        .site_pins       (p3_site_pins),
        .nibble          (p3_nibble),
        .joined          (p3_joined)
    );

    // LOCATE RESULTS
    logic [959:0] pin_first_cycle;
    logic [383:0] pin_fail_count;
    logic [23:0]  pin_valid;
    logic [159:0] site_first_cycle;
    logic [95:0]  site_address;
    logic [95:0]  site_pins;
    logic [3:0]   site_valid;

    for (genvar l = 0; l < 3; l++) begin : g_pin
        pin_locate u_pin_locate (
            .clk         (clk_core),
            .rst_n       (core_rst_n),
            .clear       (clear_results),
            .step_valid  (p1_step),
            .running     (p1_running),
            .fails       (p1_fails[8 * l +: 8]),
            .cycle       (p1_cycle),
            .first_valid (pin_valid[8 * l +: 8]),
            .first_cycle (pin_first_cycle[320 * l +: 320]),
            .fail_count  (pin_fail_count[128 * l +: 128])
        );
    end

    site_locate u_site_locate (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .clear         (clear_results),
        .site_flags    (p3_flags),
        .cycle         (p3_cycle),
        .address       (p3_address),
        .site_pins     (p3_site_pins),
        .first_valid   (site_valid),
        .first_cycle   (site_first_cycle),
        .first_address (site_address),
        .first_pins    (site_pins)
    );

    // LOG FIFO
    logic [11:0]  write_pointer;
    logic [11:0]  read_pointer;
    logic         write_next;
    logic [3:0]   bank_write_enable;
    logic [8:0]   bank_write_address;
    logic [127:0] bank_write_data;
    logic [3:0]   bank_read_enable;
    logic [8:0]   bank_read_address;
    logic [511:0] bank_read_data;
    logic         log_overflow;
    logic [23:0]  lost_count;
    logic [11:0]  log_level;
    logic         log_empty;
    logic         drain_holding;
    logic [127:0] record;
    logic         record_toggle;
    logic         taken_toggle;
    logic         div_phase;

    log_writer u_log_writer (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .site_flags     (p3_flags),
        .cycle          (p3_cycle),
        .address        (p3_address),
        .pins           (p3_pins),
        .joined         (p3_joined),
        .nibble         (p3_nibble),
        .log_site_off   (log_site_off),
        .overflow_clear (overflow_clear),
        .lost_clear     (lost_clear),
        .drain_holding  (drain_holding),
        .read_pointer   (read_pointer),
        .write_pointer  (write_pointer),
        .write_next     (write_next),
        .write_enable   (bank_write_enable),
        .write_address  (bank_write_address),
        .write_data     (bank_write_data),
        .log_overflow   (log_overflow),
        .lost_count     (lost_count),
        .log_level      (log_level),
        .log_empty      (log_empty)
    );

    for (genvar b = 0; b < 4; b++) begin : g_bank
        log_bank u_bank (
            .clk           (clk_core),
            .rst_n         (core_rst_n),
            .write_enable  (bank_write_enable[b]),
            .write_address (bank_write_address),
            .write_data    (bank_write_data),
            .read_enable   (bank_read_enable[b]),
            .read_address  (bank_read_address),
            .read_data     (bank_read_data[128 * b +: 128])
        );
    end

    log_drain u_log_drain (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .div_phase     (div_phase),
        .write_pointer (write_pointer),
        .write_next    (write_next),
        .read_pointer  (read_pointer),
        .read_enable   (bank_read_enable),
        .read_address  (bank_read_address),
        .bank_data     (bank_read_data),
        .record        (record),
        .record_toggle (record_toggle),
        .taken_toggle  (taken_toggle),
        .holding       (drain_holding)
    );

    // DRAIN PORT AND SITE FLAG PINS
    out_stage u_out_stage (
        .clk_core        (clk_core),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .record          (record),
        .record_toggle   (record_toggle),
        .taken_toggle    (taken_toggle),
        .div_phase       (div_phase),
        .site_flags      (p3_flags),
        .site_flags_next (p3_flags_next),
        .log_hold        (log_hold),
        .clk_out         (clk_out),
        .log_data        (log_data),
        .log_valid       (log_valid),
        .site_fail       (site_fail)
    );

    // SPI AND REGISTERS
    logic [6:0]  register_address;
    logic        write_strobe;
    logic [31:0] write_data;
    logic [31:0] read_data;

    spi_target u_spi_target (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .spi_sclk         (spi_sclk),
        .spi_cs_n         (spi_cs_n),
        .spi_mosi         (spi_mosi),
        .spi_miso         (spi_miso),
        .register_address (register_address),
        .write_strobe     (write_strobe),
        .write_data       (write_data),
        .read_data        (read_data)
    );

    csr u_csr (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .test_mode           (test_mode),
        .register_address    (register_address),
        .write_strobe        (write_strobe),
        .write_data          (write_data),
        .read_data           (read_data),
        .lane_enable         (lane_enable),
        .lane_reset          (lane_reset),
        .delays              (delays),
        .site_masks          (site_masks),
        .log_site_off        (log_site_off),
        .clear_results       (clear_results),
        .lost_clear          (lost_clear),
        .overflow_clear      (overflow_clear),
        .clear_dropped       (clear_dropped),
        .clear_lane_overflow (clear_lane_overflow),
        .clear_seq_overflow  (clear_seq_overflow),
        .clear_slipped       (clear_slipped),
        .lane_joined         (lane_joined),
        .lane_dropped        (lane_dropped),
        .lane_overflow       (lane_overflow),
        .seq_overflow        (seq_overflow),
        .lane_slipped        (lane_slipped),
        .running             (p1_running),
        .log_overflow        (log_overflow),
        .log_empty           (log_empty),
        .seq_synced          (seq_synced),
        .log_level           (log_level),
        .lost_count          (lost_count),
        .pin_first_cycle     (pin_first_cycle),
        .pin_fail_count      (pin_fail_count),
        .pin_valid           (pin_valid),
        .site_first_cycle    (site_first_cycle),
        .site_address        (site_address),
        .site_pins           (site_pins),
        .site_valid          (site_valid)
    );

endmodule
