// Masked wide OR of the aligned fail bits into four site flags, with the step's fields carried alongside.
module site_reduce (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [95:0] site_mask,        // site s at [24s+23:24s]

    // P1
    input  logic        step_valid_in,
    input  logic        running_in,
    input  logic [23:0] fails_in,
    input  logic [39:0] cycle_in,
    input  logic [23:0] address_in,
    input  logic [3:0]  nibble_in,
    input  logic [2:0]  joined_in,

    // P3
    output logic [3:0]  site_flags_next,  // D input of site_flags
    output logic [3:0]  site_flags,
    output logic [39:0] cycle,
    output logic [23:0] address,
    output logic [23:0] pins,
    output logic [95:0] site_pins,        // pins under the mask that raised each flag
    output logic [3:0]  nibble,
    output logic [2:0]  joined
);

    // P2: PARTIAL OR PER LANE AND SITE
    // Each lane's partial OR is placed beside its lane, so only twelve bits cross the die.
    logic [3:0]  partial [3];
    logic        step_valid_p2;
    logic        running_p2;
    logic [39:0] cycle_p2;
    logic [23:0] address_p2;
    logic [23:0] pins_p2;
    logic [95:0] site_pins_p2;
    logic [3:0]  nibble_p2;
    logic [2:0]  joined_p2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial <= '{default: '0};
            step_valid_p2 <= 1'b0;
            running_p2 <= 1'b0;
            cycle_p2 <= '0;
            address_p2 <= '0;
            pins_p2 <= '0;
            site_pins_p2 <= '0;
            nibble_p2 <= '0;
            joined_p2 <= '0;
        end else begin
            for (int l = 0; l < 3; l++) begin
                for (int s = 0; s < 4; s++) begin
                    partial[l][s] <= |(fails_in[8 * l +: 8] & site_mask[24 * s + 8 * l +: 8]);
                end
            end
            step_valid_p2 <= step_valid_in;
            running_p2 <= running_in;
            cycle_p2 <= cycle_in;
            address_p2 <= address_in;
            pins_p2 <= fails_in;
            site_pins_p2 <= {4{fails_in}} & site_mask;
            nibble_p2 <= nibble_in;
            joined_p2 <= joined_in;
        end
    end

    // P3: CENTRAL OR
    // Flags count only for running steps.
    assign site_flags_next = {4{step_valid_p2 && running_p2}} & (partial[0] | partial[1] | partial[2]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            site_flags <= '0;
            cycle <= '0;
            address <= '0;
            pins <= '0;
            site_pins <= '0;
            nibble <= '0;
            joined <= '0;
        end else begin
            site_flags <= site_flags_next;
            cycle <= cycle_p2;
            address <= address_p2;
            pins <= pins_p2;
            site_pins <= site_pins_p2;
            nibble <= nibble_p2;
            joined <= joined_p2;
        end
    end

endmodule
