// Four-state reset check: no control output of the chip is unknown after rst_n.
`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam realtime CORE_PERIOD = 8.696ns;
    localparam realtime LANE_PERIOD = 10.0ns;
    localparam realtime WATCH_LENGTH = 2000ns;    // about 115 core cycles after release

    // PORTS
    logic clk_core = 1'b0;
    logic rst_n = 1'bx;
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    wire  spi_miso;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [7:0] rx0_data = '0;
    logic [7:0] rx1_data = '0;
    logic [7:0] rx2_data = '0;
    logic [3:0] seq_data = '0;
    logic clk_rx0 = 1'b0;
    logic clk_rx1 = 1'b0;
    logic clk_rx2 = 1'b0;
    logic clk_seq = 1'b0;
    wire  [15:0] log_data;
    wire  clk_out;
    wire  log_valid;
    wire  [3:0] site_fail;
    logic log_hold = 1'b0;

    collagen_chip dut (.*);

    // CLOCKS
    // The lane clocks share a frequency but start at unrelated phases.
    always #(CORE_PERIOD / 2) clk_core = ~clk_core;
    initial begin
        #1.3ns forever #(LANE_PERIOD / 2) clk_rx0 = ~clk_rx0;
    end
    initial begin
        #4.1ns forever #(LANE_PERIOD / 2) clk_rx1 = ~clk_rx1;
    end
    initial begin
        #6.7ns forever #(LANE_PERIOD / 2) clk_rx2 = ~clk_rx2;
    end
    initial begin
        #8.9ns forever #(LANE_PERIOD / 2) clk_seq = ~clk_seq;
    end

    // WATCH
    localparam int CONTROLS = 23;
    wire [CONTROLS-1:0] controls = {log_valid, site_fail, clk_out, spi_miso, log_data};
    string names [CONTROLS];
    realtime first_unknown [CONTROLS];
    logic watching = 1'b0;
    int samples = 0;

    initial begin
        for (int bit_index = 0; bit_index < 16; bit_index++) names[bit_index] = $sformatf("log_data[%0d]", bit_index);
        names[16] = "spi_miso";
        names[17] = "clk_out";
        for (int bit_index = 0; bit_index < 4; bit_index++) names[18 + bit_index] = $sformatf("site_fail[%0d]", bit_index);
        names[22] = "log_valid";
        foreach (first_unknown[index]) first_unknown[index] = -1.0;
    end

    // The outputs are sampled at both core clock edges and whenever they change.
    always @(clk_core or controls) begin
        if (watching) begin
            samples++;
            for (int index = 0; index < CONTROLS; index++) begin
                if ($isunknown(controls[index]) && first_unknown[index] < 0.0) first_unknown[index] = $realtime;
            end
        end
    end

    // clk_out must run after reset, or the run shows nothing
    int clk_out_edges = 0;
    always @(posedge clk_out) if (watching) clk_out_edges++;

    // RUN
    // rst_n is low for its minimum length from the start, unless +reset_ns gives another length.
    initial begin
        int report;
        int unknown;
        int reset_ns;
        string report_path;
        if (!$value$plusargs("report=%s", report_path)) report_path = "reset_xcheck.rpt";
        if (!$value$plusargs("reset_ns=%d", reset_ns)) reset_ns = 200;
        report = $fopen(report_path, "w");

        rst_n = (reset_ns > 0) ? 1'b0 : 1'b1;
        #(reset_ns * 1ns);
        rst_n = 1'b1;
        watching = 1'b1;
        #(WATCH_LENGTH);
        watching = 1'b0;

        unknown = 0;
        for (int index = 0; index < CONTROLS; index++) begin
            if (first_unknown[index] >= 0.0) begin
                $fdisplay(report, "MISS %s is unknown at %0.1f ns, %0.1f ns after rst_n rose",
                          names[index], first_unknown[index], first_unknown[index] - reset_ns);
                unknown++;
            end
        end
        $fdisplay(report, "%0d samples of %0d control outputs over %0.0f ns after a %0d ns reset from an unknown start, %0d clk_out edges",
                  samples, CONTROLS, WATCH_LENGTH, reset_ns, clk_out_edges);
        if (unknown > 0) begin
            $fdisplay(report, "reset_xcheck FAIL: %0d control outputs unknown after reset", unknown);
            $error("%0d control outputs unknown after reset", unknown);
        end else if (samples == 0 || clk_out_edges == 0) begin
            $fdisplay(report, "reset_xcheck FAIL: clk_out did not run after reset");
            $error("clk_out did not run after reset");
        end else begin
            $fdisplay(report, "reset_xcheck PASS: every control output known from the release of rst_n on");
        end
        $fclose(report);
        $finish;
    end

endmodule
