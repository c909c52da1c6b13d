// Log FIFO writer: forms a record for every failing step and writes it to the next bank.
module log_writer #(
    parameter int ADDRESS_BITS = 9                          // word address of a bank, 512 words
) (
    input  logic                    clk,
    input  logic                    rst_n,

    // P3
    input  logic [3:0]              site_flags,             // zero outside running steps
    input  logic [39:0]             cycle,
    input  logic [23:0]             address,
    input  logic [23:0]             pins,
    input  logic [2:0]              joined,
    input  logic [3:0]              nibble,
    input  logic [3:0]              log_site_off,           // from csr

    // csr
    input  logic                    overflow_clear,         // one-cycle pulse
    input  logic                    lost_clear,             // one-cycle pulse

    // log_drain
    input  logic                    drain_holding,          // a record outside the banks not yet launched

    // pointers
    input  logic [ADDRESS_BITS+2:0] read_pointer,           // from log_drain
    output logic [ADDRESS_BITS+2:0] write_pointer,
    output logic                    write_next,             // accepted now, bank write_pointer[1:0]

    // bank write port, registered
    output logic [3:0]              write_enable,           // one bank at a time
    output logic [ADDRESS_BITS-1:0] write_address,
    output logic [127:0]            write_data,

    // status
    output logic                    log_overflow,
    output logic [23:0]             lost_count,
    output logic [ADDRESS_BITS+2:0] log_level,              // records in the banks
    output logic                    log_empty
);

    localparam int POINTER_BITS = ADDRESS_BITS + 3;

    logic logged;
    logic full;
    logic lost;
    logic lost_counted;                                     // lost in the cycle before, not cleared
    logic [23:0] lost_count_next;
    logic first_after_clear;
    logic [POINTER_BITS-1:0] pointer_difference;

    // ACCEPT OR LOSE
    // The top pointer bit is the wrap bit, so equal word and bank bits with different wrap
    // bits mean all 2^(POINTER_BITS-1) records are stored.
    assign logged = |(site_flags & ~log_site_off);
    assign full = (write_pointer[POINTER_BITS-1] != read_pointer[POINTER_BITS-1])
               && (write_pointer[POINTER_BITS-2:0] == read_pointer[POINTER_BITS-2:0]);
    assign write_next = logged && !full && !log_overflow;
    assign lost = logged && (full || log_overflow);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else if (write_next) begin
            write_pointer <= write_pointer + 1'b1;
        end
    end

    // BANK WRITE PORT
    // The data register loads every cycle and is written only under write_enable, to save
    // an enable on 128 flops.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= '0;
            write_address <= '0;
            write_data <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                write_enable[b] <= write_next && (write_pointer[1:0] == 2'(b));
            end
            write_address <= write_pointer[ADDRESS_BITS+1:2];
            write_data <= {nibble, first_after_clear, joined, lost_count_next[15:0],
                           12'(write_pointer), site_flags, pins, address, cycle};
        end
    end

    // OVERFLOW AND LOST COUNT
    // A clear wins over a record lost in the same cycle, so logging resumes with the next
    // failing step. That record carries the first-after-clear bit also where the lost record
    // found the flag clear, since the flag would have been set without the clear.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            log_overflow <= 1'b0;
            first_after_clear <= 1'b0;
        end else begin
            log_overflow <= !overflow_clear && (log_overflow || lost);
            if (overflow_clear && (log_overflow || lost)) begin
                first_after_clear <= 1'b1;
            end else if (write_next) begin
                first_after_clear <= 1'b0;
            end
        end
    end

    // The count follows one cycle behind the loss, to keep the full test and the 24-bit
    // increment in separate cycles. A record takes the count's next value, so it includes a
    // loss in the cycle just before it.
    always_comb begin
        lost_count_next = lost_count;
        if (lost_clear) begin
            lost_count_next = '0;
        end else if (lost_counted && !(&lost_count)) begin
            lost_count_next = lost_count + 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_counted <= 1'b0;
            lost_count <= '0;
        end else begin
            lost_counted <= lost && !lost_clear;
            lost_count <= lost_count_next;
        end
    end

    // LEVEL
    // Registered because it only feeds the status registers.
    assign pointer_difference = write_pointer - read_pointer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            log_level <= '0;
        end else begin
            log_level <= pointer_difference;
        end
    end

    assign log_empty = (log_level == '0) && !drain_holding;

endmodule
