// First-fail cycle number, vector address and masked failing pins of each site.
module site_locate (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,

    // P3
    input  logic [3:0]       site_flags,
    input  logic [39:0]      cycle,
    input  logic [23:0]      address,
    input  logic [95:0]      site_pins,   // site s at [24s+23:24s], under the mask of its flag

    output logic [3:0]       first_valid,
    output logic [3:0][39:0] first_cycle,
    output logic [3:0][23:0] first_address,
    output logic [3:0][23:0] first_pins
);

    // A clear in the same cycle as an update wins, and that update is lost.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_valid <= '0;
            first_cycle <= '0;
            first_address <= '0;
            first_pins <= '0;
        end else if (clear) begin
            first_valid <= '0;
            first_cycle <= '0;
            first_address <= '0;
            first_pins <= '0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (site_flags[s] && !first_valid[s]) begin
                    first_valid[s] <= 1'b1;
                    first_cycle[s] <= cycle;
                    first_address[s] <= address;
                    first_pins[s] <= site_pins[24 * s +: 24];
                end
            end
        end
    end

endmodule
