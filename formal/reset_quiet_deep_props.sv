// Proof harness of the deep-log part's clk_core registers that out_stage reads, which keep their reset values for a while after the core reset.
module reset_quiet_deep_props #(
    parameter int RECORD_EDGES = 6,                         // edges with record and record_toggle at reset values
    parameter int FLAG_EDGES = 9                            // edges with site_flags and site_flags_next at reset values
) (
    input  logic         clk,
    input  logic         reset_n,

    // log_drain
    input  logic         div_phase,
    input  logic [12:0]  write_pointer,
    input  logic         write_next,
    input  logic [3:0]   write_staged,
    input  logic [511:0] bank_data,
    input  logic         taken_toggle,

    // P0 and the aligned fails of P1
    input  logic         step,
    input  logic [3:0]   nibble,
    input  logic [2:0]   joined,
    input  logic [23:0]  fails,
    input  logic [95:0]  site_mask
);

    // RESET FOR THE FIRST CYCLE
    logic started = 1'b0;
    logic rst_n;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    assign rst_n = started && reset_n;

    // EDGES SINCE THE CORE RESET
    // Counted as the out_stage proof counts them, so that the two windows line up.
    logic [3:0] edges;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edges <= '0;
        end else if (edges != 4'hf) begin
            edges <= edges + 1'b1;
        end
    end

    // DRAIN
    // Every input is free, so the writer, the banks and out_stage may do anything.
    logic [12:0]  read_pointer;
    logic [3:0]   read_enable;
    logic [9:0]   read_address;
    logic [127:0] record;
    logic         record_toggle;

    log_drain u_log_drain (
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
        .holding       ()
    );

    // P1 TO P3
    // A free step input stands for any lockstep, and free fails for any alignment.
    logic        p1_step;
    logic        p1_running;
    logic [39:0] p1_cycle;
    logic [23:0] p1_address;
    logic [3:0]  p1_nibble;
    logic [2:0]  p1_joined;
    logic        seq_synced;
    logic [3:0]  p3_flags_next;
    logic [3:0]  p3_flags;
    logic [39:0] p3_cycle;
    logic [23:0] p3_address;
    logic [23:0] p3_pins;
    logic [3:0]  p3_nibble;
    logic [2:0]  p3_joined;

    seq_decode u_seq_decode (
        .clk        (clk),
        .rst_n      (rst_n),
        .step_in    (step),
        .nibble_in  (nibble),
        .joined_in  (joined),
        .step_valid (p1_step),
        .running    (p1_running),
        .cycle      (p1_cycle),
        .address    (p1_address),
        .nibble     (p1_nibble),
        .joined     (p1_joined),
        .synced     (seq_synced)
    );

    site_reduce u_site_reduce (
        .clk             (clk),
        .rst_n           (rst_n),
        .site_mask       (site_mask),
        .step_valid_in   (p1_step),
        .running_in      (p1_running),
        .fails_in        (fails),
        .cycle_in        (p1_cycle),
        .address_in      (p1_address),
        .nibble_in       (p1_nibble),
        .joined_in       (p1_joined),
        .site_flags_next (p3_flags_next),
        .site_flags      (p3_flags),
        .cycle           (p3_cycle),
        .address         (p3_address),
        .pins            (p3_pins),
        .nibble          (p3_nibble),
        .joined          (p3_joined)
    );

    // PROPERTIES
    always_comb begin
        if (edges < 4'(RECORD_EDGES)) begin
            assert (record == '0);
            assert (!record_toggle);
        end
        if (edges < 4'(FLAG_EDGES)) begin
            assert (p3_flags == '0);
            assert (p3_flags_next == '0);
        end
    end

endmodule
