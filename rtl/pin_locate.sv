// First-fail cycle and saturating fail count of eight pins.
module pin_locate (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,

    // P1
    input  logic             step_valid,
    input  logic             running,
    input  logic [7:0]       fails,
    input  logic [39:0]      cycle,

    output logic [7:0]       first_valid,
    output logic [7:0][39:0] first_cycle,
    output logic [7:0][15:0] fail_count
);

    logic [7:0] counted;

    assign counted = {8{step_valid && running}} & fails;

    // A clear drops every step counted so far, up to the one now in P2. The step in P1
    // is counted on top of the cleared values.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_valid <= '0;
            first_cycle <= '0;
            fail_count <= '0;
        end else begin
            for (int p = 0; p < 8; p++) begin
                if (clear) begin
                    first_valid[p] <= counted[p];
                    first_cycle[p] <= counted[p] ? cycle : 40'd0;
                    fail_count[p] <= {15'd0, counted[p]};
                end else if (counted[p]) begin
                    if (!first_valid[p]) begin
                        first_valid[p] <= 1'b1;
                        first_cycle[p] <= cycle;
                    end
                    if (fail_count[p] != 16'hffff) begin
                        fail_count[p] <= fail_count[p] + 16'd1;
                    end
                end
            end
        end
    end

endmodule
