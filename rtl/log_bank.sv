// One log FIFO bank: two 512x64 macros side by side with read data registered at the macro edge.
module log_bank (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         write_enable,                      // never together with read_enable
    input  logic [8:0]   write_address,
    input  logic [127:0] write_data,

    input  logic         read_enable,
    input  logic [8:0]   read_address,
    output logic [127:0] read_data                          // two cycles after read_enable
);

    logic         enable;
    logic [8:0]   word;
    logic [127:0] macro_data;

    // PORT SHARING
    assign enable = write_enable || read_enable;
    assign word = write_enable ? write_address : read_address;

    sram_512x64 u_low (
        .clk    (clk),
        .enable (enable),
        .write  (write_enable),
        .addr   (word),
        .wdata  (write_data[63:0]),
        .rdata  (macro_data[63:0])
    );

    sram_512x64 u_high (
        .clk    (clk),
        .enable (enable),
        .write  (write_enable),
        .addr   (word),
        .wdata  (write_data[127:64]),
        .rdata  (macro_data[127:64])
    );

    // MACRO EDGE REGISTER
    // The access takes most of the cycle, so the macro outputs go straight into this register.
    // It loads every cycle; the drain uses it only in the cycle after a read of this bank.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= macro_data;
        end
    end

    // The assertion reads the asynchronous reset only to stay quiet during reset.
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (!rst_n) !(write_enable && read_enable));
    /* verilator lint_on SYNCASYNCNET */

endmodule
