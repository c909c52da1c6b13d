kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # ceiling: twice the 30,000-cell estimate, as for the other parts

[limits]
ir_drop_pct = 3

[routing]
# Signal wires stay on Metal1 to Metal5, and the project's own check of the routed layout
# measures that. The chip's signal ports are its bond pads on TopMetal2, and the routing
# check counts port shapes as nets, so top_layer is not set here.
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.0                 # crossings and asynchronous inputs: one period of the fastest clock, clk_core in fast

# CLOCKS, FUNCTIONAL MODE AT 115 MHZ
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.696                  # 115 MHz
uncertainty_ns = [0.05, 0.261]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "clk_div"
modes = ["func"]
period_ns = 17.392                 # clk_core divided by 2
uncertainty_ns = [0.05, 0.522]
optional = true

[[timing.clock]]
name = "clk_out"
modes = ["func"]
period_ns = 17.392
uncertainty_ns = [0.05, 0.522]

# CLOCKS, FUNCTIONAL MODE AT 125 MHZ
[[timing.clock]]
name = "clk_core"
modes = ["fast"]
period_ns = 8.0                    # 125 MHz
uncertainty_ns = [0.05, 0.24]      # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "clk_div"
modes = ["fast"]
period_ns = 16.0                   # clk_core divided by 2
uncertainty_ns = [0.05, 0.48]
optional = true

[[timing.clock]]
name = "clk_out"
modes = ["fast"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

# LANE CLOCKS, BOTH FUNCTIONAL MODES
[[timing.clock]]
name = "clk_rx*"
modes = ["func", "fast"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_seq"
modes = ["func", "fast"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# CLOCKS, SCAN SHIFT MODE
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

# PORTS, BOTH FUNCTIONAL MODES
[[timing.port]]
name = ["rx*_data*", "seq_data*"]
modes = ["func", "fast"]
input_ns = [-1.2, 1.2]             # edge-aligned to the lane clock, sender 0.9 and board 0.3 ns
against = "pin"

[[timing.port]]
name = ["log_data*", "log_valid", "site_fail*"]
modes = ["func", "fast"]
output_ns = [1.0, -1.0]            # within 1.0 ns of clk_out at the pin
load_ff = 10000
against = "pin"

[[timing.port]]
name = "log_hold"
modes = ["func", "fast"]
input_ns = [0.0, 8.0]              # valid 8 ns after clk_out rises
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "fast"]
output_ns = [0.0, -8.0]            # the SPI master samples 50 ns after the shifting edge; up to 3.25 core cycles of sampling at 115 MHz and 5 ns for master and board leave 16.7 ns
against = "pin"

[[timing.port]]
name = "*"
modes = ["func", "fast"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "sg13g2_buf_8"
load_ff = 10000
against = "pin"

# PORTS, SCAN SHIFT MODE
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]            # tester drives inputs and strobes outputs at half the shift period
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_8"
load_ff = 10000
against = "pin"

# THROUGHPUT
[[goal]]
figure = "bench_drain_cycles_per_record"
max = 16.0

[[goal]]
figure = "bench_vector_cycles_per_record"
max = 1.0

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 9228612                      # 4,002 x 2,306 um, the deep-log part's outline from its RTL freeze
