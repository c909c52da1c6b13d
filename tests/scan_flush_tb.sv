// Scan shift through every chain, from its scan_in pad to its log_data pin.
`timescale 1ns/1ps

module scan_flush_tb;

    localparam realtime SHIFT_PERIOD = 40ns;     // 25 MHz shift
    localparam int CHAINS = 16;
    localparam int COMPARED = 512;               // fewest bits compared per chain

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
    logic [11:0] lane_free = '0;                 // lane data bits that carry no scan_in
    wire  [7:0] rx0_data = {lane_free[3:0], scan_in[3:0]};
    wire  [7:0] rx1_data = {lane_free[7:4], scan_in[7:4]};
    wire  [7:0] rx2_data = {lane_free[11:8], scan_in[11:8]};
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

    // FUNCTIONAL INPUTS
    // Shift must not depend on any input that is not a scan input, because the shift constraints
    // leave these pins untimed into the registers' data pins. They get new random values at both
    // edges of every shift clock, in the same time step as the edge.
    localparam int FREE_INPUTS = 16;
    wire [FREE_INPUTS-1:0] free_inputs = {lane_free, log_hold, spi_mosi, spi_cs_n, spi_sclk};
    string free_names [FREE_INPUTS];
    int free_rises [FREE_INPUTS];
    int free_falls [FREE_INPUTS];
    int free_changes = 0;

    task automatic drive_free_inputs();
        {lane_free, log_hold, spi_mosi, spi_cs_n, spi_sclk} = FREE_INPUTS'($urandom);
        free_changes++;
    endtask

    always @(free_inputs) begin
        for (int index = 0; index < FREE_INPUTS; index++) begin
            if (free_inputs[index] === 1'b1) free_rises[index]++;
            if (free_inputs[index] === 1'b0) free_falls[index]++;
        end
    end

    initial begin
        free_names[0] = "spi_sclk";
        free_names[1] = "spi_cs_n";
        free_names[2] = "spi_mosi";
        free_names[3] = "log_hold";
        for (int bit_index = 0; bit_index < 12; bit_index++) begin
            free_names[4 + bit_index] = $sformatf("rx%0d_data[%0d]", bit_index / 4, 4 + bit_index % 4);
        end
    end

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

        // Every bit that leaves a chain after it has filled is compared, so each flop passes at
        // least COMPARED random bits while the functional inputs change.
        for (int clock = 1; clock <= longest + COMPARED; clock++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                pattern[chain].push_back(1'($urandom));
                scan_in[chain] = pattern[chain][clock - 1];
            end
            #(SHIFT_PERIOD / 4);
            clk_core = 1'b1;
            drive_free_inputs();
            #(SHIFT_PERIOD / 2);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (clock >= length[chain]) begin
                    compared[chain]++;
                    if (log_data[chain] !== pattern[chain][clock - length[chain]]) begin
                        if (wrong[chain] == 0) first_wrong[chain] = $sformatf("clock %0d gave %b for %b", clock,
                            log_data[chain], pattern[chain][clock - length[chain]]);
                        wrong[chain]++;
                    end
                end
            end
            clk_core = 1'b0;
            drive_free_inputs();
            #(SHIFT_PERIOD / 4);
        end

        for (int index = 0; index < FREE_INPUTS; index++) begin
            if (free_rises[index] == 0 || free_falls[index] == 0) begin
                $fdisplay(report, "MISS %s was not driven to both values while shifting", free_names[index]);
                failing++;
            end
        end
        $fdisplay(report, "functional inputs driven at random at both edges of every shift clock, %0d changes: %s",
                  free_changes, describe_free_inputs());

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
            $fdisplay(report, "scan_flush FAIL: %0d misses", failing);
            $error("%0d misses in the scan flush", failing);
        end else begin
            $fdisplay(report, "scan_flush PASS: %0d chains, at least %0d bits through each, longest chain %0d flops, %0d functional inputs random",
                      CHAINS, COMPARED, longest, FREE_INPUTS);
        end
        $fclose(report);
        $finish;
    end

    function automatic string describe_free_inputs();
        string text = free_names[0];
        for (int index = 1; index < FREE_INPUTS; index++) text = {text, " ", free_names[index]};
        return text;
    endfunction

endmodule
