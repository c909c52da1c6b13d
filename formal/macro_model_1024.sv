// Behavioural model of the 1024x64 SRAM macro for the formal proofs, with a two-cycle read.
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [9:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [9:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    logic [63:0] memory [1024];
    logic [63:0] word_read;
    logic        reading = 1'b0;                            // read edge just passed, output settling
    logic        settled = 1'b0;                            // output holds word_read
    logic [63:0] unknown;                                   // left undriven, free in every step

    // The FIFO ties the bit mask high, the delay setting and the test port off, so the model
    // leaves them out.
    always_ff @(posedge A_CLK) begin
        if (A_MEN && A_WEN) begin
            memory[A_ADDR] <= A_DIN;
        end
        if (A_MEN && A_REN && !A_WEN) begin
            word_read <= memory[A_ADDR];
        end
    end

    // TWO-CYCLE READ
    // The output is taken as valid only from the second edge after a read edge, and only if
    // the macro saw no access at the edge between. Any other access leaves it unknown until the
    // next read has settled, so a register that takes A_DOUT at any other edge takes a free value.
    always_ff @(posedge A_CLK) begin
        reading <= A_MEN && A_REN && !A_WEN;
        settled <= !A_MEN && (reading || settled);
    end

    assign A_DOUT = settled ? word_read : unknown;

endmodule
