// Lane receiver with falling-edge capture into an asynchronous FIFO read by clk_core.
module lane_rx #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 16                   // a power of two
) (
    input  logic                   lane_clk,   // lane clock after its root mux
    input  logic [WIDTH-1:0]       data_in,
    input  logic                   clk,
    input  logic                   rst_n,      // low while the lane is held
    input  logic                   test_mode,
    input  logic                   pop,
    output logic [$clog2(DEPTH):0] count,      // entries visible in clk_core
    output logic                   not_empty,
    output logic                   deep,       // four or more entries, from a short path
    output logic [WIDTH-1:0]       head,
    output logic                   overflow
);

    localparam int ADDRESS_WIDTH = $clog2(DEPTH);
    localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

    // LANE RESET
    logic lane_rst_n;

    reset_sync u_lane_reset (
        .clk       (lane_clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (lane_rst_n)
    );

    // CAPTURE
    // Data are edge-aligned to the rising edge, so the falling edge samples mid-eye.
    logic [WIDTH-1:0] capture;

    always_ff @(negedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            capture <= '0;
        end else begin
            capture <= data_in;
        end
    end

    // WRITE SIDE
    logic [POINTER_WIDTH-1:0] write_bin;
    logic [POINTER_WIDTH-1:0] write_next;
    logic [POINTER_WIDTH-1:0] write_gray;
    logic [POINTER_WIDTH-1:0] read_gray;
    logic [POINTER_WIDTH-1:0] read_gray_sync;
    logic                     full;
    logic                     overflow_lane;
    logic [WIDTH-1:0]         storage [DEPTH];

    sync_2ff #(
        .WIDTH (POINTER_WIDTH)
    ) u_read_sync (
        .clk      (lane_clk),
        .rst_n    (lane_rst_n),
        .async_in (read_gray),
        .sync_out (read_gray_sync)
    );

    assign full = write_gray == {~read_gray_sync[ADDRESS_WIDTH -: 2], read_gray_sync[ADDRESS_WIDTH-2:0]};
    assign write_next = write_bin + 1'b1;

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            write_bin <= '0;
            write_gray <= '0;
            overflow_lane <= 1'b0;
        end else if (full) begin
            overflow_lane <= 1'b1;
        end else begin
            write_bin <= write_next;
            write_gray <= write_next ^ (write_next >> 1);
        end
    end

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            storage <= '{default: '0};
        end else if (!full) begin
            storage[write_bin[ADDRESS_WIDTH-1:0]] <= capture;
        end
    end

    // READ SIDE
    logic [POINTER_WIDTH-1:0] write_gray_sync;
    logic [POINTER_WIDTH-1:0] write_bin_sync;
    logic [POINTER_WIDTH-1:0] read_bin;
    logic [POINTER_WIDTH-1:0] read_next;

    sync_2ff #(
        .WIDTH (POINTER_WIDTH)
    ) u_write_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (write_gray),
        .sync_out (write_gray_sync)
    );

    sync_2ff u_overflow_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (overflow_lane),
        .sync_out (overflow)
    );

    always_comb begin
        for (int i = 0; i < POINTER_WIDTH; i++) begin
            write_bin_sync[i] = ^(write_gray_sync >> i);
        end
    end

    assign count = write_bin_sync - read_bin;
    assign not_empty = write_gray_sync != read_gray;
    assign read_next = read_bin + 1'b1;

    // The read pointer moves by at most one entry per cycle, so its Gray code stays safe to synchronize.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bin <= '0;
            read_gray <= '0;
        end else if (pop) begin
            read_bin <= read_next;
            read_gray <= read_next ^ (read_next >> 1);
        end
    end

    // Storage is read across the crossing only at entries whose write pointer has already been synchronized.
    assign head = storage[read_bin[ADDRESS_WIDTH-1:0]];

    // DEPTH FLAG
    // The lockstep needs the depth within the step's cycle, but the count takes too many gate levels
    // for a path that crosses the die. The synchronized write pointer moves at most one entry per core
    // cycle, so the depth follows from last cycle's count, last cycle's pop and whether an entry arrived.
    logic [POINTER_WIDTH-1:0] count_last;
    logic [POINTER_WIDTH-1:0] write_gray_last;
    logic                     pop_last;
    logic                     arrived;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_last <= '0;
            write_gray_last <= '0;
            pop_last <= 1'b0;
        end else begin
            count_last <= count;
            write_gray_last <= write_gray_sync;
            pop_last <= pop;
        end
    end

    assign arrived = write_gray_sync != write_gray_last;
    assign deep = count_last >= POINTER_WIDTH'(5)
               || (count_last == POINTER_WIDTH'(4) && (arrived || !pop_last))
               || (count_last == POINTER_WIDTH'(3) && arrived && !pop_last);

    // The lane clock is slower than clk_core, so the short form equals the count. It does not in the
    // cycle after clk_core was stopped while the lane clock ran, where more than one entry arrives at
    // once, so that cycle alone is left out. The assertion reads rst_n only as its disable condition.
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (!rst_n)
        write_bin_sync - $past(write_bin_sync) > POINTER_WIDTH'(1) || deep == (count >= POINTER_WIDTH'(4)));
    /* verilator lint_on SYNCASYNCNET */

endmodule
