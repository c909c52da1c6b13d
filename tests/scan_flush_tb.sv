// Scan shift through every chain, from its scan_in pad to its log_data pin.
`timescale 1ns/1ps

module scan_flush_tb;

    localparam realtime SHIFT_PERIOD = 40ns;     // 25 MHz shift
    localparam int CHAINS = 16;
    localparam int COMPARED = 64;                // bits compared at the end of each chain

    // PORTS
    logic clk_core = 1'b0;
    logic rst_n = 1'b1;
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    wire  spi_miso;
    logic test_mode = 1'b1;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [7:0] rx0_data = {4'b0000, scan_in[3:0]};
    wire  [7:0] rx1_data = {4'b0000, scan_in[7:4]};
    wire  [7:0] rx2_data = {4'b0000, scan_in[11:8]};
    wire  [3:0] seq_data = scan_in[15:12];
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

    // SHIFT
    // Chain k shifts bit n in at clock n, so after clock c its last flop holds bit c - length.
    int length [CHAINS];
    bit pattern [CHAINS][$];
    int compared [CHAINS];
    int wrong [CHAINS];
    string first_wrong [CHAINS];

    initial begin
        int report;
        int longest;
        int failing;
        int seed;
        string report_path;
        if (!$value$plusargs("report=%s", report_path)) report_path = "scan_flush.rpt";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        report = $fopen(report_path, "w");
        void'($urandom(seed));

        longest = 0;
        failing = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $fdisplay(report, "MISS chain %0d has no length", chain);
                failing++;
                length[chain] = 1;
            end
            if (length[chain] > longest) longest = length[chain];
        end

        for (int clock = 1; clock <= longest + COMPARED; clock++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                pattern[chain].push_back(1'($urandom));
                scan_in[chain] = pattern[chain][clock - 1];
            end
            #(SHIFT_PERIOD / 4);
            clk_core = 1'b1;
            #(SHIFT_PERIOD / 2);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (clock >= length[chain] && clock < length[chain] + COMPARED) begin
                    compared[chain]++;
                    if (log_data[chain] !== pattern[chain][clock - length[chain]]) begin
                        if (wrong[chain] == 0) first_wrong[chain] = $sformatf("clock %0d gave %b for %b", clock,
                            log_data[chain], pattern[chain][clock - length[chain]]);
                        wrong[chain]++;
                    end
                end
            end
            clk_core = 1'b0;
            #(SHIFT_PERIOD / 4);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (wrong[chain] > 0) begin
                $fdisplay(report, "MISS chain %0d, %0d flops: %0d of %0d bits wrong, first at %s",
                          chain, length[chain], wrong[chain], compared[chain], first_wrong[chain]);
                failing++;
            end else begin
                $fdisplay(report, "chain %0d, %0d flops: %0d bits through", chain, length[chain], compared[chain]);
            end
        end
        if (failing > 0) begin
            $fdisplay(report, "scan_flush FAIL: %0d chains do not shift", failing);
            $error("%0d chains do not shift", failing);
        end else begin
            $fdisplay(report, "scan_flush PASS: %0d chains, %0d bits through each, longest chain %0d flops",
                      CHAINS, COMPARED, longest);
        end
        $fclose(report);
        $finish;
    end

endmodule
