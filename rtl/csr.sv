// Configuration, status and result registers behind the SPI target.
module csr (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,

    // spi_target
    input  logic [6:0]         register_address,
    input  logic               write_strobe,
    input  logic [31:0]        write_data,
    output logic [31:0]        read_data,                   // registered

    // configuration
    output logic [2:0]         lane_enable,
    output logic [2:0]         lane_reset,
    output logic [24*7-1:0]    delays,                      // channel c at [7c+6:7c]
    output logic [4*24-1:0]    site_masks,                  // site s at [24s+23:24s]
    output logic [3:0]         log_site_off,                // site s left out of the log decision

    // one-cycle pulses, registered
    output logic               clear_results,
    output logic               lost_clear,
    output logic               overflow_clear,              // log overflow flag
    output logic [2:0]         clear_dropped,
    output logic [2:0]         clear_lane_overflow,
    output logic               clear_seq_overflow,
    output logic [2:0]         clear_slipped,

    // status
    input  logic [2:0]         lane_joined,
    input  logic [2:0]         lane_dropped,
    input  logic [2:0]         lane_overflow,
    input  logic               seq_overflow,
    input  logic [2:0]         lane_slipped,
    input  logic               running,
    input  logic               log_overflow,
    input  logic               log_empty,
    input  logic               seq_synced,
    input  logic [11:0]        log_level,
    input  logic [23:0]        lost_count,

    // pin results, pin p at [40p+39:40p], [16p+15:16p], [p]
    input  logic [24*40-1:0]   pin_first_cycle,
    input  logic [24*16-1:0]   pin_fail_count,
    input  logic [23:0]        pin_valid,

    // site results, site s at [40s+39:40s], [24s+23:24s], [s]
    input  logic [4*40-1:0]    site_first_cycle,
    input  logic [4*24-1:0]    site_address,
    input  logic [4*24-1:0]    site_pins,
    input  logic [3:0]         site_valid
);

    localparam logic [6:0]  ID = 7'h00;
    localparam logic [6:0]  CONTROL = 7'h01;
    localparam logic [6:0]  STATUS = 7'h02;
    localparam logic [6:0]  LOG_LEVEL = 7'h03;
    localparam logic [6:0]  LOST_COUNT = 7'h04;
    localparam logic [6:0]  COMMAND = 7'h05;
    localparam logic [6:0]  LOG_SITE_OFF = 7'h06;
    localparam logic [6:0]  SITE_MASK = 7'h08;              // 4 words
    localparam logic [6:0]  DELAY = 7'h10;                  // 6 words
    localparam logic [6:0]  PIN_FIRST_LO = 7'h20;           // 24 words
    localparam logic [6:0]  PIN_INFO = 7'h38;               // 24 words
    localparam logic [6:0]  SITE_RESULTS = 7'h50;           // 4 groups of 4 words
    localparam logic [31:0] ID_VALUE = 32'h46434D02;

    logic        command_write;
    logic        status_write;
    logic [4:0]  pin;
    logic        pin_first_word;
    logic        pin_info_word;
    logic [39:0] pin_cycle;
    logic [15:0] pin_count;
    logic        pin_found;
    logic [1:0]  site;
    logic [31:0] site_word;
    logic [31:0] delay_word;
    logic [31:0] read_value;
    logic        site_off_rst_n;

    // CONFIGURATION
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_enable <= 3'b111;
            lane_reset <= 3'b000;
        end else if (write_strobe && (register_address == CONTROL)) begin
            lane_enable <= write_data[2:0];
            lane_reset <= write_data[6:4];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            site_masks <= '0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (write_strobe && (register_address == SITE_MASK + 7'(s))) begin
                    site_masks[24*s +: 24] <= write_data[23:0];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delays <= '0;
        end else begin
            for (int k = 0; k < 6; k++) begin
                if (write_strobe && (register_address == DELAY + 7'(k))) begin
                    for (int j = 0; j < 4; j++) begin
                        delays[7*(4*k+j) +: 7] <= write_data[8*j +: 7];
                    end
                end
            end
        end
    end

    // LOG SITE ENABLES
    // test_mode holds the register in reset, so that scan capture sees the log decision
    // with every site on and the log writer's logic stays testable.
    assign site_off_rst_n = rst_n && !test_mode;

    always_ff @(posedge clk or negedge site_off_rst_n) begin
        if (!site_off_rst_n) begin
            log_site_off <= '0;
        end else if (write_strobe && (register_address == LOG_SITE_OFF)) begin
            log_site_off <= write_data[3:0];
        end
    end

    // CLEAR PULSES
    // Registered, because the result clear fans out to every locate register across the die.
    assign command_write = write_strobe && (register_address == COMMAND);
    assign status_write = write_strobe && (register_address == STATUS);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_results <= 1'b0;
            lost_clear <= 1'b0;
            overflow_clear <= 1'b0;
            clear_dropped <= '0;
            clear_lane_overflow <= '0;
            clear_seq_overflow <= 1'b0;
            clear_slipped <= '0;
        end else begin
            clear_results <= command_write && write_data[0];
            lost_clear <= command_write && write_data[1];
            clear_dropped <= {3{status_write}} & write_data[6:4];
            clear_lane_overflow <= {3{status_write}} & write_data[10:8];
            clear_seq_overflow <= status_write && write_data[11];
            clear_slipped <= {3{status_write}} & write_data[18:16];
            overflow_clear <= status_write && write_data[13];
        end
    end

    // PIN RESULTS
    // PIN_INFO starts at 0x38, so its pin number is the address plus 8, modulo 32.
    assign pin_first_word = (register_address >= PIN_FIRST_LO) && (register_address < PIN_INFO);
    assign pin_info_word = (register_address >= PIN_INFO) && (register_address < SITE_RESULTS);
    assign pin = pin_info_word ? 5'(register_address - PIN_INFO) : 5'(register_address - PIN_FIRST_LO);

    always_comb begin
        pin_cycle = '0;
        pin_count = '0;
        pin_found = 1'b0;
        for (int p = 0; p < 24; p++) begin
            if (pin == 5'(p)) begin
                pin_cycle = pin_first_cycle[40*p +: 40];
                pin_count = pin_fail_count[16*p +: 16];
                pin_found = pin_valid[p];
            end
        end
    end

    // SITE RESULTS
    assign site = register_address[1:0];

    always_comb begin
        site_word = '0;
        for (int s = 0; s < 4; s++) begin
            if (site == 2'(s)) begin
                case (register_address[3:2])
                    2'd0:    site_word = site_first_cycle[40*s +: 32];
                    2'd1:    site_word = {site_valid[s], 23'd0, site_first_cycle[40*s+32 +: 8]};
                    2'd2:    site_word = {8'd0, site_address[24*s +: 24]};
                    default: site_word = {8'd0, site_pins[24*s +: 24]};
                endcase
            end
        end
    end

    // DELAY WORDS
    always_comb begin
        delay_word = '0;
        for (int k = 0; k < 6; k++) begin
            if (register_address[2:0] == 3'(k)) begin
                for (int j = 0; j < 4; j++) begin
                    delay_word[8*j +: 7] = delays[7*(4*k+j) +: 7];
                end
            end
        end
    end

    // READ MUX
    always_comb begin
        read_value = '0;
        if (register_address == ID) begin
            read_value = ID_VALUE;
        end else if (register_address == CONTROL) begin
            read_value = {25'd0, lane_reset, 1'b0, lane_enable};
        end else if (register_address == STATUS) begin
            read_value = {13'd0, lane_slipped, seq_synced, log_empty, log_overflow, running, seq_overflow,
                          lane_overflow, 1'b0, lane_dropped, 1'b0, lane_joined};
        end else if (register_address == LOG_LEVEL) begin
            read_value = {20'd0, log_level};
        end else if (register_address == LOST_COUNT) begin
            read_value = {8'd0, lost_count};
        end else if (register_address == LOG_SITE_OFF) begin
            read_value = {28'd0, log_site_off};
        end else if (register_address[6:2] == SITE_MASK[6:2]) begin
            read_value = {8'd0, site_masks[24*register_address[1:0] +: 24]};
        end else if ((register_address[6:3] == DELAY[6:3]) && (register_address[2:0] < 3'd6)) begin
            read_value = delay_word;
        end else if (pin_first_word) begin
            read_value = pin_cycle[31:0];
        end else if (pin_info_word) begin
            read_value = {pin_found, 7'd0, pin_cycle[39:32], pin_count};
        end else if (register_address[6:4] == SITE_RESULTS[6:4]) begin
            read_value = site_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= read_value;
        end
    end

endmodule
