// Proof harness of the derivative's two-cycle bank read: writer, four banks and drain.
module log_read_props #(
    parameter int ADDRESS_BITS = 10
) (
    input  logic       clk,
    input  logic [3:0] site_flags,
    input  logic [3:0] log_site_off,
    input  logic       test_mode,
    input  logic       overflow_clear,
    input  logic       lost_clear,
    input  logic       take                                 // consumer takes the record when it may
);

    localparam int POINTER_BITS = ADDRESS_BITS + 3;

    // RESET FOR THE FIRST CYCLE
    logic rst_n = 1'b0;
    logic settled = 1'b0;                                   // one cycle out of reset

    always_ff @(posedge clk) begin
        rst_n <= 1'b1;
        settled <= rst_n;
    end

    // DESIGN
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic                    write_next;
    logic [3:0]              write_staged;
    logic [3:0]              write_enable;
    logic [ADDRESS_BITS-1:0] write_address;
    logic [127:0]            write_data;
    logic [3:0]              read_enable;
    logic [ADDRESS_BITS-1:0] read_address;
    logic [4*128-1:0]        bank_data;
    logic                    log_overflow;
    logic [23:0]             lost_count;
    logic [POINTER_BITS-1:0] log_level;
    logic                    log_empty;
    logic                    drain_holding;
    logic [127:0]            record;
    logic                    record_toggle;
    logic                    taken_toggle = 1'b0;
    logic                    div_phase = 1'b0;

    log_writer #(
        .ADDRESS_BITS (ADDRESS_BITS)
    ) u_writer (
        .clk            (clk),
        .rst_n          (rst_n),
        .site_flags     (site_flags),
        .cycle          (40'd0),
        .address        (24'd0),
        .pins           (24'd0),
        .joined         (3'd0),
        .nibble         (4'd0),
        .log_site_off   (log_site_off),
        .test_mode      (test_mode),
        .overflow_clear (overflow_clear),
        .lost_clear     (lost_clear),
        .drain_holding  (drain_holding),
        .read_pointer   (read_pointer),
        .write_pointer  (write_pointer),
        .write_next     (write_next),
        .write_staged   (write_staged),
        .write_enable   (write_enable),
        .write_address  (write_address),
        .write_data     (write_data),
        .log_overflow   (log_overflow),
        .lost_count     (lost_count),
        .log_level      (log_level),
        .log_empty      (log_empty)
    );

    for (genvar b = 0; b < 4; b++) begin : g_bank
        log_bank u_bank (
            .clk           (clk),
            .rst_n         (rst_n),
            .write_enable  (write_enable[b]),
            .write_address (10'(write_address)),
            .write_data    (write_data),
            .read_enable   (read_enable[b]),
            .read_address  (10'(read_address)),
            .read_data     (bank_data[128*b +: 128])
        );
    end

    log_drain #(
        .ADDRESS_BITS (ADDRESS_BITS)
    ) u_drain (
        .clk           (clk),
        .rst_n         (rst_n),
        .div_phase     (div_phase),
        .write_pointer (write_pointer),
        .write_next    (write_next),
        .write_staged  (write_staged),
        .read_pointer  (read_pointer),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .bank_data     (bank_data),
        .record        (record),
        .record_toggle (record_toggle),
        .taken_toggle  (taken_toggle),
        .holding       (drain_holding)
    );

    // CONSUMER AND DIVIDER PHASE
    always_ff @(posedge clk) begin
        div_phase <= !div_phase;
        if (rst_n && (record_toggle != taken_toggle) && take) begin
            taken_toggle <= !taken_toggle;
        end
    end

    // BANK HISTORY
    // The bank's read strobe in the three cycles before, its edge register and its macro
    // outputs in the cycle before. A read strobe in cycle t reaches the macros at the edge
    // that ends cycle t.
    for (genvar b = 0; b < 4; b++) begin : g_history
        logic [2:0]   read_before = '0;                     // bit i: read strobe i+1 cycles ago
        logic [127:0] edge_before;
        logic [127:0] macro_before;
        logic         access_low;
        logic         access_high;
        logic         macro_written;

        assign access_low = g_bank[b].u_bank.u_low.u_macro.A_MEN;
        assign access_high = g_bank[b].u_bank.u_high.u_macro.A_MEN;
        assign macro_written = g_bank[b].u_bank.u_low.u_macro.A_WEN || g_bank[b].u_bank.u_high.u_macro.A_WEN;

        always_ff @(posedge clk) begin
            read_before <= {read_before[1:0], rst_n && read_enable[b]};
            edge_before <= bank_data[128*b +: 128];
            macro_before <= g_bank[b].u_bank.macro_data;
        end

        // PROPERTIES
        always_comb begin
            if (settled) begin
                // the edge register takes the macro outputs exactly at the second edge after
                // the read edge, and holds its value at every other edge
                if (read_before[2]) begin
                    assert (bank_data[128*b +: 128] == macro_before);
                end else begin
                    assert (bank_data[128*b +: 128] == edge_before);
                end

                // no read or write reaches the bank at the edge between
                if (read_before[0]) begin
                    assert (!access_low && !access_high);
                end

                // and none at the read edge other than the read
                if (read_enable[b]) begin
                    assert (!macro_written);
                end
            end
        end
    end

    // REACHED STATES
    // A write of a bank at the edge at which its edge register takes the read data.
    logic [3:0] write_at_capture;

    for (genvar b = 0; b < 4; b++) begin : g_capture
        assign write_at_capture[b] = g_history[b].read_before[1] && write_enable[b];
    end

    always_comb begin
        if (settled) begin
            cover (|write_at_capture);
        end
    end

endmodule
