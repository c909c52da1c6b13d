// Proof harness of the core cycle from which a LOG_SITE_OFF write judges the step at P3.
module site_off_cycle_props #(
    parameter int ADDRESS_BITS = 9                          // word address of a bank
) (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               test_mode,

    // spi_target
    input  logic [6:0]         register_address,
    input  logic               write_strobe,
    input  logic [31:0]        write_data,

    // status and results, which the decision never reads
    input  logic [2:0]         lane_joined,
    input  logic [2:0]         lane_dropped,
    input  logic [2:0]         lane_overflow,
    input  logic               seq_overflow,
    input  logic [2:0]         lane_slipped,
    input  logic               running,
    input  logic               seq_synced,
    input  logic [24*40-1:0]   pin_first_cycle,
    input  logic [24*16-1:0]   pin_fail_count,
    input  logic [23:0]        pin_valid,
    input  logic [4*40-1:0]    site_first_cycle,
    input  logic [4*24-1:0]    site_address,
    input  logic [4*24-1:0]    site_pins,
    input  logic [3:0]         site_valid,

    // P3
    input  logic [3:0]         site_flags,
    input  logic [39:0]        cycle,
    input  logic [23:0]        address,
    input  logic [23:0]        pins,
    input  logic [2:0]         joined,
    input  logic [3:0]         nibble
);

    localparam int POINTER_BITS = ADDRESS_BITS + 3;
    localparam logic [6:0] LOG_SITE_OFF = 7'h06;

    // RESET FOR THE FIRST CYCLE
    logic started = 1'b0;
    logic rst_n;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    assign rst_n = started && reset_n;

    // REGISTERS
    logic [31:0]             read_data;
    logic [2:0]              lane_enable;
    logic [2:0]              lane_reset;
    logic [24*7-1:0]         delays;
    logic [4*24-1:0]         site_masks;
    logic [3:0]              log_site_off;
    logic                    clear_results;
    logic                    lost_clear;
    logic                    overflow_clear;
    logic [2:0]              clear_dropped;
    logic [2:0]              clear_lane_overflow;
    logic                    clear_seq_overflow;
    logic [2:0]              clear_slipped;
    logic                    log_overflow;
    logic                    log_empty;
    logic [POINTER_BITS-1:0] log_level;
    logic [23:0]             lost_count;

    csr u_csr (
        .clk                 (clk),
        .rst_n               (rst_n),
`ifndef TEST_MODE_AT_USE
        .test_mode           (test_mode),
`endif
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
        .running             (running),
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

    // LOG WRITER
    // The drain reads every record at once, so the log is never full, and with no loss the
    // overflow flag stays clear. Every logged step is then written, and write_next shows the
    // log decision of the step at P3 in every cycle.
    logic [POINTER_BITS-1:0] write_pointer;
    logic                    write_next;
    logic [3:0]              write_staged;
    logic [3:0]              write_enable;
    logic [ADDRESS_BITS-1:0] write_address;
    logic [127:0]            write_data_bank;

    log_writer #(
        .ADDRESS_BITS (ADDRESS_BITS)
    ) u_log_writer (
        .clk            (clk),
        .rst_n          (rst_n),
        .site_flags     (site_flags),
        .cycle          (cycle),
        .address        (address),
        .pins           (pins),
        .joined         (joined),
        .nibble         (nibble),
        .log_site_off   (log_site_off),
`ifdef TEST_MODE_AT_USE
        .test_mode      (test_mode),
        .write_staged   (write_staged),
`endif
        .overflow_clear (overflow_clear),
        .lost_clear     (lost_clear),
        .drain_holding  (1'b0),
        .read_pointer   (write_pointer),
        .write_pointer  (write_pointer),
        .write_next     (write_next),
        .write_enable   (write_enable),
        .write_address  (write_address),
        .write_data     (write_data_bank),
        .log_overflow   (log_overflow),
        .lost_count     (lost_count),
        .log_level      (log_level),
        .log_empty      (log_empty)
    );

    // REFERENCE
    // A write completes in the cycle of its strobe and holds from the next cycle, so the step at
    // P3 in the write's own cycle is judged with the old value. ID version 2 holds the register
    // at 0 while test_mode is 1. Version 3 keeps it, and the decision ignores it there.
    logic [3:0] site_off;
    logic       site_off_rst_n;

`ifdef TEST_MODE_AT_USE
    assign site_off_rst_n = rst_n;
`else
    assign site_off_rst_n = rst_n && !test_mode;
`endif

    always_ff @(posedge clk or negedge site_off_rst_n) begin
        if (!site_off_rst_n) begin
            site_off <= '0;
        end else if (write_strobe && (register_address == LOG_SITE_OFF)) begin
            site_off <= write_data[3:0];
        end
    end

    always_comb begin
        if (rst_n) begin
            assert (write_next == |(site_flags & ~(site_off & {4{!test_mode}})));
            assert (!log_overflow);
        end
    end

    // REACHED
    // A write of every site's bit meets a failing step of that site in the write's cycle and in
    // the next.
    logic [3:0] written_now;
    logic [3:0] written_before;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written_before <= '0;
        end else begin
            written_before <= written_now;
        end
    end

    assign written_now = (write_strobe && (register_address == LOG_SITE_OFF) && !test_mode)
                       ? (write_data[3:0] ^ log_site_off) : 4'b0;

    always_comb begin
        if (rst_n) begin
            cover (|(written_now & site_flags) && (site_flags & ~log_site_off) == 4'b0);
            cover (|(written_before & site_flags) && (site_flags & ~log_site_off) == 4'b0);
        end
    end

endmodule
