// Per-channel delay of eight fail bits by whole steps, in a circular buffer of clock-gated rows.
module align #(
    parameter int ALIGN_DEPTH = 64
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        step_valid,       // P0
    input  logic [7:0]  fail_in,          // P0
    input  logic [55:0] delay,            // channel j at [7j+6:7j]
    output logic [7:0]  fail_out          // P1
);

    localparam int POINTER_WIDTH = $clog2(ALIGN_DEPTH);
    localparam logic [6:0] MAX_DELAY = 7'(ALIGN_DEPTH - 1);

    // WRITE POINTER
    logic [POINTER_WIDTH-1:0] write_row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_row <= '0;
        end else if (step_valid) begin
            write_row <= (write_row == POINTER_WIDTH'(ALIGN_DEPTH - 1)) ? '0 : write_row + 1'b1;
        end
    end

    // ROWS
    // The gates also open during reset. A reset that is low from power-up makes no edge in simulation,
    // so the rows take it at a clock edge instead, as the other registers do.
    logic [7:0] rows [ALIGN_DEPTH];

    for (genvar r = 0; r < ALIGN_DEPTH; r++) begin : g_row
        logic       row_clk;
        logic [7:0] row;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (!rst_n || (step_valid && write_row == POINTER_WIDTH'(r))),
            .test_enable (test_mode),
            .gated_clk   (row_clk)
        );

        always_ff @(posedge row_clk or negedge rst_n) begin
            if (!rst_n) begin
                row <= '0;
            end else begin
                row <= fail_in;
            end
        end

        assign rows[r] = row;
    end

    // READ
    // Row write_row - d holds the bit of d steps ago. Delay 0 takes the bit being written now.
    logic [7:0] aligned;

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            logic [6:0]               wanted;
            logic [POINTER_WIDTH:0]   back;
            logic [POINTER_WIDTH-1:0] read_row;

            wanted = delay[7 * j +: 7] > MAX_DELAY ? MAX_DELAY : delay[7 * j +: 7];
            back = {1'b0, write_row} - (POINTER_WIDTH + 1)'(wanted);
            read_row = back[POINTER_WIDTH] ? POINTER_WIDTH'(back + (POINTER_WIDTH + 1)'(ALIGN_DEPTH)) : back[POINTER_WIDTH-1:0];
            aligned[j] = (wanted == 7'd0) ? fail_in[j] : rows[read_row][j];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_out <= '0;
        end else begin
            fail_out <= aligned;
        end
    end

endmodule
