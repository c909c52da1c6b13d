// Log FIFO drain: reads records in order and holds the record on the output port.
module log_drain #(
    parameter int ADDRESS_BITS = 9
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    div_phase,              // from out_stage: next edge is not a clk_div edge

    // pointers
    input  logic [ADDRESS_BITS+2:0] write_pointer,
    input  logic                    write_next,             // from log_writer, same cycle
    output logic [ADDRESS_BITS+2:0] read_pointer,

    // bank read port
    output logic [3:0]              read_enable,            // registered, one bank at a time
    output logic [ADDRESS_BITS-1:0] read_address,
    input  logic [4*128-1:0]        bank_data,              // bank b at [128b+127:128b]

    // out_stage
    output logic [127:0]            record,
    output logic                    record_toggle,          // flips when record is loaded
    input  logic                    taken_toggle,           // flips when record's last beat leaves

    // status
    output logic                    holding                 // a record read, prefetched or on the port
);

    logic         issue;
    logic         bank_busy;
    logic         reserved;
    logic [1:0]   read_bank;
    logic         access_valid;                             // macro output settling
    logic [1:0]   access_bank;
    logic         edge_valid;                               // bank edge register holds the record
    logic [1:0]   edge_bank;
    logic [127:0] prefetch;
    logic         prefetch_valid;
    logic         advance;

    // READ ISSUE
    // A record is readable once the writer has moved past it, because it then reaches its
    // macro at least one edge before this read does. The writer's bank for the next cycle is
    // compared here, so a bank never sees a write and a read at one edge. One read at a time
    // is in flight or held in prefetch.
    assign reserved = (|read_enable) || access_valid || edge_valid || prefetch_valid;
    assign bank_busy = write_next && (write_pointer[1:0] == read_pointer[1:0]);
    assign issue = (read_pointer != write_pointer) && !reserved && !bank_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
            read_enable <= '0;
            read_address <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                read_enable[b] <= issue && (read_pointer[1:0] == 2'(b));
            end
            read_address <= read_pointer[ADDRESS_BITS+1:2];
            if (issue) begin
                read_pointer <= read_pointer + 1'b1;
            end
        end
    end

    // READ PIPELINE
    assign read_bank = {read_enable[3] || read_enable[2], read_enable[3] || read_enable[1]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_bank <= '0;
            edge_valid <= 1'b0;
            edge_bank <= '0;
        end else begin
            access_valid <= |read_enable;
            access_bank <= read_bank;
            edge_valid <= access_valid;
            edge_bank <= access_bank;
        end
    end

    // BANK MUX AND PREFETCH
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefetch <= '0;
            prefetch_valid <= 1'b0;
        end else if (edge_valid) begin
            prefetch <= bank_data[128*edge_bank +: 128];
            prefetch_valid <= 1'b1;
        end else if (advance) begin
            prefetch_valid <= 1'b0;
        end
    end

    // OUTPUT RECORD
    // The record is free once out_stage has launched its last beat (equal toggles). It
    // changes only at a core edge between clk_div edges, so a clk_div register never samples
    // it at the edge where it changes, in silicon or in zero-delay simulation. In a steady
    // drain the last beat leaves just before such an edge, so no cycle is lost.
    assign advance = prefetch_valid && (record_toggle == taken_toggle) && div_phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record <= '0;
            record_toggle <= 1'b0;
        end else if (advance) begin
            record <= prefetch;
            record_toggle <= !record_toggle;
        end
    end

    // HOLDING
    assign holding = reserved || (record_toggle != taken_toggle);

endmodule
