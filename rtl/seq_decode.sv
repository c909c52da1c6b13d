// Sequencer command decoder with the run flag, cycle number and vector address of each step.
module seq_decode (
    input  logic        clk,
    input  logic        rst_n,

    // P0
    input  logic        step_in,
    input  logic [3:0]  nibble_in,
    input  logic [2:0]  joined_in,

    // P1
    output logic        step_valid,
    output logic        running,
    output logic [39:0] cycle,
    output logic [23:0] address,
    output logic [3:0]  nibble,
    output logic [2:0]  joined,

    output logic        synced
);

    localparam logic [3:0] IDLE = 4'h0;
    localparam logic [3:0] START = 4'h1;
    localparam logic [3:0] STOP = 4'h2;
    localparam logic [3:0] RELOAD = 4'h3;

    // START-UP
    // Commands are obeyed only after seven IDLE beats in a row, which no reload and its address can form.
    logic [2:0] idle_run;

    assign synced = &idle_run;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_run <= '0;
        end else if (step_in && !synced) begin
            idle_run <= (nibble_in == IDLE) ? idle_run + 3'd1 : 3'd0;
        end
    end

    // COMMANDS
    logic [2:0]  beats_left;             // address beats still to come
    logic        command;
    logic        start;
    logic        stop;
    logic        reload;

    assign command = step_in && synced && beats_left == 3'd0;
    assign start = command && nibble_in == START;
    assign stop = command && nibble_in == STOP;
    assign reload = command && nibble_in == RELOAD;

    // RELOAD ADDRESS
    logic [23:0] reload_address;
    logic        load_pending;           // the last step carried the sixth address beat

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beats_left <= '0;
            reload_address <= '0;
            load_pending <= 1'b0;
        end else if (step_in) begin
            if (reload) begin
                beats_left <= 3'd6;
            end else if (beats_left != 3'd0) begin
                beats_left <= beats_left - 3'd1;
                reload_address <= {reload_address[19:0], nibble_in};
            end
            load_pending <= beats_left == 3'd1;
        end
    end

    // STEP FIELDS
    // Both counters step in two halves. A register tells whether the low half is all ones, so the
    // carry into the high half does not ripple through the low half. The address registers reset
    // to all ones so that the first step after reset has address 0.
    logic cycle_low_full;
    logic address_low_full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
            running <= 1'b0;
            cycle <= '0;
            cycle_low_full <= 1'b0;
            address <= '1;
            address_low_full <= 1'b1;
            nibble <= '0;
            joined <= '0;
        end else begin
            step_valid <= step_in;
            if (step_in) begin
                running <= start || (running && !stop);
                if (start) begin
                    cycle <= '0;
                    cycle_low_full <= 1'b0;
                end else if (running) begin
                    cycle[19:0] <= cycle[19:0] + 20'd1;
                    cycle[39:20] <= cycle[39:20] + {19'd0, cycle_low_full};
                    cycle_low_full <= cycle[19:0] == 20'hffffe;
                end
                if (load_pending) begin
                    address <= reload_address;
                    address_low_full <= &reload_address[11:0];
                end else begin
                    address[11:0] <= address[11:0] + 12'd1;
                    address[23:12] <= address[23:12] + {11'd0, address_low_full};
                    address_low_full <= address[11:0] == 12'hffe;
                end
                nibble <= nibble_in;
                joined <= joined_in;
            end
        end
    end

endmodule
