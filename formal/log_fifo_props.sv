// Proof harness of the log FIFO: writer, four banks and drain, with a free record consumer.
module log_fifo_props #(
    parameter int ADDRESS_BITS = 1                          // 8 records; the RTL default is 9 (2,048)
) (
    input  logic       clk,
    input  logic [3:0] site_flags,
    input  logic [3:0] log_site_off,
    input  logic       overflow_clear,
    input  logic       lost_clear,
    input  logic       take                                 // consumer takes the record when it may
);

    localparam int POINTER_BITS = ADDRESS_BITS + 3;
    localparam int CAPACITY = 4 << ADDRESS_BITS;
    localparam int WORDS = 1 << ADDRESS_BITS;
    localparam int COUNT_BITS = POINTER_BITS + 1;
    localparam int NUMBER = 92;                             // record number field, bits 103:92
    localparam int NUMBER_HIGH = NUMBER - 64;               // the same field in the high macro

    // RESET FOR THE FIRST CYCLE
    logic rst_n = 1'b0;
    logic settled = 1'b0;                                   // one cycle out of reset

    always_ff @(posedge clk) begin
        rst_n <= 1'b1;
        settled <= rst_n;
    end

    // DESIGN
    // Only the record number is followed through the banks: it takes the same path as every
    // other bit of its record, and a record that is lost, repeated, reordered or read from
    // the wrong word arrives with the wrong number. The other fields are held at zero.
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic                    write_next;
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
        .overflow_clear (overflow_clear),
        .lost_clear     (lost_clear),
        .drain_holding  (drain_holding),
        .read_pointer   (read_pointer),
        .write_pointer  (write_pointer),
        .write_next     (write_next),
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
            .write_address (9'(write_address)),
            .write_data    (write_data),
            .read_enable   (read_enable[b]),
            .read_address  (9'(read_address)),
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
    // The consumer may take a record in any cycle after it was loaded, which covers every
    // pattern of log_hold. The phase alternates as the divider does.
    always_ff @(posedge clk) begin
        div_phase <= !div_phase;
        if (rst_n && (record_toggle != taken_toggle) && take) begin
            taken_toggle <= !taken_toggle;
        end
    end

    // REFERENCE COUNTS
    // Records taken in by the writer, reads presented to a bank, and records loaded into the
    // output register, all modulo 2^COUNT_BITS. A read leaves the banks when the drain issues
    // it, one cycle before it shows at the bank pins, so issued counts the read at the pins.
    logic [COUNT_BITS-1:0] accepted = '0;
    logic [COUNT_BITS-1:0] read = '0;
    logic [COUNT_BITS-1:0] arrivals = '0;
    logic [COUNT_BITS-1:0] issued;
    logic [COUNT_BITS-1:0] stored;
    logic [COUNT_BITS-1:0] written;                         // records already in a macro
    logic [COUNT_BITS-1:0] reading;                         // the record in the drain pipeline
    logic [COUNT_BITS-1:0] first_live;                      // oldest record still needed in a macro
    logic       failing;
    logic       delivering;
    logic       delivered_any = 1'b0;
    logic       in_drain;                                   // a read in flight or held in prefetch
    logic [3:0] drain_stages;
    logic       record_toggle_before = 1'b0;
    logic       taken_toggle_before = 1'b0;
    logic       refused_before = 1'b0;                      // a failing step was not taken in the cycle before
    logic       overflow_before = 1'b0;
    logic [3:0] waiting = '0;                               // cycles with a record due and the output free

    assign failing = |(site_flags & ~log_site_off);
    assign issued = read + COUNT_BITS'(|read_enable);
    assign stored = accepted - issued;
    assign written = accepted - COUNT_BITS'(|write_enable);
    assign reading = issued - 1'b1;
    assign first_live = issued - COUNT_BITS'(|read_enable);
    assign delivering = record_toggle != record_toggle_before;
    assign drain_stages = {|read_enable, u_drain.access_valid, u_drain.edge_valid, u_drain.prefetch_valid};
    assign in_drain = |drain_stages;

    always_ff @(posedge clk) begin
        record_toggle_before <= record_toggle;
        taken_toggle_before <= taken_toggle;
        refused_before <= rst_n && failing && !write_next;
        overflow_before <= log_overflow;
        if (rst_n) begin
            accepted <= accepted + COUNT_BITS'(write_next);
            read <= read + COUNT_BITS'(|read_enable);
            arrivals <= arrivals + COUNT_BITS'(delivering);
            delivered_any <= delivered_any || delivering;
            if ((accepted != arrivals) && (record_toggle == taken_toggle)) begin
                waiting <= waiting + 1'b1;
            end else begin
                waiting <= '0;
            end
        end
    end

    // PROPERTIES
    always_comb begin
        if (settled) begin
            // a bank never sees a write and a read at one edge
            assert (!(|(write_enable & read_enable)));

            // never more than the capacity stored, and full means exactly the capacity
            assert (stored <= COUNT_BITS'(CAPACITY));
            if (write_next) begin
                assert (stored < COUNT_BITS'(CAPACITY));
                assert (!log_overflow);
            end
            if (failing && !write_next) begin
                assert (log_overflow || (stored == COUNT_BITS'(CAPACITY)));
            end
            if (log_overflow && !overflow_before) begin
                assert (refused_before);
            end

            // records leave in order, unchanged, never more than were taken in, and never
            // over a record that the output stage has not taken yet
            if (delivering) begin
                assert (record_toggle_before == taken_toggle_before);
                assert (issued != arrivals);
                assert (record[NUMBER +: POINTER_BITS] == POINTER_BITS'(arrivals));
            end

            // the drain never stalls: a record due reaches the output register within 8 cycles
            assert (waiting <= 4'd8);
        end
    end

    // INVARIANTS
    // These tie the design's state to the counts, so that the properties above hold by
    // induction over any number of cycles and not only up to the depth of a search.
    always_comb begin
        if (settled) begin
            assert (write_pointer == POINTER_BITS'(accepted));
            assert (read_pointer == POINTER_BITS'(issued));
            assert (COUNT_BITS'(issued - arrivals) == COUNT_BITS'(in_drain) + COUNT_BITS'(delivering));
            assert ((drain_stages & (drain_stages - 1'b1)) == '0);
            assert ((read_enable & (read_enable - 1'b1)) == '0);
            assert ((write_enable & (write_enable - 1'b1)) == '0);
            assert (COUNT_BITS'(accepted - written) <= COUNT_BITS'(stored));
            if (delivering || delivered_any) begin
                assert (record[NUMBER +: POINTER_BITS] == POINTER_BITS'(issued - COUNT_BITS'(in_drain) - 1'b1));
            end else begin
                assert (record_toggle == taken_toggle);
            end
            if (|write_enable) begin
                assert (write_enable[written[1:0]]);
                assert (write_address == ADDRESS_BITS'(written >> 2));
                assert (write_data[NUMBER +: POINTER_BITS] == POINTER_BITS'(written));
            end
            if (|read_enable) begin
                assert (read_enable[reading[1:0]]);
                assert (read_address == ADDRESS_BITS'(reading >> 2));
            end
            if (u_drain.access_valid) begin
                assert (u_drain.access_bank == reading[1:0]);
            end
            if (u_drain.edge_valid) begin
                assert (u_drain.edge_bank == reading[1:0]);
                assert (bank_data[128*reading[1:0] + NUMBER +: POINTER_BITS] == POINTER_BITS'(reading));
            end
            if (u_drain.prefetch_valid) begin
                assert (u_drain.prefetch[NUMBER +: POINTER_BITS] == POINTER_BITS'(reading));
            end
        end
    end

    // Each word of every bank holds the number of the record that the pointers give it, from
    // the write until the read has left the macro.
    for (genvar b = 0; b < 4; b++) begin : g_bank_words
        for (genvar w = 0; w < WORDS; w++) begin : g_word
            localparam logic [COUNT_BITS-1:0] SLOT = COUNT_BITS'(4 * w + b);
            logic [COUNT_BITS-1:0] offset;
            logic [COUNT_BITS-1:0] index;

            assign offset = (SLOT - first_live) & COUNT_BITS'(CAPACITY - 1);
            assign index = first_live + offset;

            always_comb begin
                if (settled && (offset < COUNT_BITS'(written - first_live))) begin
                    assert (g_bank[b].u_bank.u_high.u_macro.memory[w][NUMBER_HIGH +: POINTER_BITS] == POINTER_BITS'(index));
                end
            end
        end

        always_comb begin
            if (settled && u_drain.access_valid && (reading[1:0] == 2'(b))) begin
                assert (g_bank[b].u_bank.macro_data[NUMBER +: POINTER_BITS] == POINTER_BITS'(reading));
            end
        end
    end

    // REACHED STATES
    always_comb begin
        if (settled) begin
            cover (stored == COUNT_BITS'(CAPACITY));
            cover (write_next && overflow_before);
            cover (write_next && (accepted == COUNT_BITS'(CAPACITY + 2)));
            cover (delivering && (arrivals == COUNT_BITS'(CAPACITY / 2)));
        end
    end

endmodule
