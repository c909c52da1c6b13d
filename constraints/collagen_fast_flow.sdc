# CLOCKS
create_clock -name clk_core -period 8.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.24 [get_clocks clk_core]

create_clock -name clk_rx0 -period 10.0 [get_ports clk_rx0]
create_clock -name clk_rx1 -period 10.0 [get_ports clk_rx1]
create_clock -name clk_rx2 -period 10.0 [get_ports clk_rx2]
create_clock -name clk_seq -period 10.0 [get_ports clk_seq]
set_clock_uncertainty -setup 0.30 [get_clocks {clk_rx0 clk_rx1 clk_rx2 clk_seq}]

set divider_mux [get_cells *u_div_mux.u_cell]
set divider_mux_out [get_pins -of_objects $divider_mux -filter "direction == output"]

# The test arc of the divider mux is cut, because with test_mode free the timer would take
# the latency of clk_div from clk_core through that arc instead of through the divider.
set_disable_timing -from A1 -to X $divider_mux

# Defined on the clock mux after the divider register, because a clock on the register's own output stops the tree builder.
create_generated_clock -name clk_div -source [get_ports clk_core] -divide_by 2 $divider_mux_out

# Defined on the pin so that the log outputs are timed against the forwarded clock where the board sees it.
create_generated_clock -name clk_out -source $divider_mux_out -master_clock clk_div -divide_by 1 [get_ports clk_out]
set_clock_uncertainty -setup 0.48 [get_clocks {clk_div clk_out}]

set_clock_uncertainty -hold 0.05 [all_clocks]

# MODES
# test_mode and scan_en stay free, so the lane registers see both their lane clock and clk_core
# through the root muxes, and the shift paths get hold repair on clk_core. The two clocks never
# reach a lane register together, so they are physically exclusive. This also hides the lane
# crossings from the flow; the functional constraints bound them at sign-off.
set_clock_groups -physically_exclusive -group clk_core -group clk_rx0 -group clk_rx1 -group clk_rx2 -group clk_seq

# The drain port's setting in use is held at 1 (skid), as in the fast mode, whose constraints these
# are. Above 115 MHz the interface requires setting 1 before any record reaches the port, and
# with this register at 1 log_hold reaches the beat registers only through the skid register.
# The direct path is repaired at 115 MHz in a pass of its own after the clock tree.
set_case_analysis 1 [get_pins u_core.u_out_stage.port_skid*/Q]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# LANE INPUTS
foreach {clock data} {clk_rx0 rx0_data* clk_rx1 rx1_data* clk_rx2 rx2_data* clk_seq seq_data*} {
    set_input_delay -clock $clock -max 1.2 [get_ports $data]
    set_input_delay -clock $clock -min -1.2 [get_ports $data]
}

# The lane data pins also carry scan_in, driven by the tester at the rising edge of clk_core in shift mode.
set_input_delay -clock clk_core -min 0.0 -add_delay [get_ports {rx0_data* rx1_data* rx2_data* seq_data*}]
# Hold is not repaired from clk_core into the capture registers' data pins, which take lane data
# only in func, on the lane clock. A delay cell there would widen the lane's spread.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins *.capture*/D]

# Setup is not repaired from the lane data pins into a chain's first lockup latch, which takes
# scan_in only in shift, at a 40 ns shift period. Timed at the core period the latch borrows,
# and repair stopped on it with the real paths still short. The latches exist once the chains
# are stitched.
set first_lockups [get_pins -quiet scan_lockup_*/D]
if {[llength $first_lockups] > 0} {
    set_false_path -setup -from [get_ports {rx0_data* rx1_data* rx2_data* seq_data*}] -to $first_lockups
}

# LOG PORT
set log_outputs [get_ports {log_data* log_valid site_fail*}]
set_output_delay -clock clk_out -max -1.0 $log_outputs
set_output_delay -clock clk_out -min 1.0 $log_outputs

# Setup is checked at the clk_out edge that launches the log outputs, since clk_out leaves beside them.
set_multicycle_path 0 -setup -to $log_outputs
# Hold is checked at that same clk_out edge, which gives the window of plus and minus 1.0 ns.
set_multicycle_path -1 -hold -to $log_outputs

# The forwarded clock pin carries no data; a zero delay on its master keeps it from counting as an unconstrained endpoint.
set_output_delay -clock clk_div 0.0 [get_ports clk_out]

set_input_delay -clock clk_out -max 8.0 [get_ports log_hold]
set_input_delay -clock clk_out -min 0.0 [get_ports log_hold]

# SPI AND CONTROL PINS
set_input_delay -clock clk_core 0.0 [get_ports {rst_n spi_sclk spi_cs_n spi_mosi test_mode scan_en}]
# A spi_sclk fall reaches the launching register within three clk_core cycles, and spi_miso must
# change within 35 ns of it. Three cycles of func at 115 MHz leave the least, 35 - 3 x 8.696 =
# 8.912 ns from the clk_core pin, which is -0.912 ns at this period. The 1.5 ns bound of the SPI
# inputs is offset by at least 1.5 ns of clock insertion at the synchronizer.
set_output_delay -clock clk_core -max -0.912 [get_ports spi_miso]
set_output_delay -clock clk_core -min 0.0 [get_ports spi_miso]

# Hold is not repaired from the test pins, which settle for whole tester cycles between shift and capture.
set_false_path -hold -from [get_ports {test_mode scan_en}]

# RESET AND SPI CROSSINGS
# The reset pin asserts the core reset synchronizer at once, and it releases in clk_core.
set core_reset_pins [get_pins *u_core_reset.stage*/RESET_B]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_pins

# Removal is not repaired from the reset pin: its functional release is synchronized, and the tester holds it while shifting.
set_false_path -hold -from [get_ports rst_n]

# SPI pins are sampled by clk_core through two-stage synchronizers. The bound is 1.5 ns, not a
# period, because the spi_miso budget counts the input pad and the route to the first stage.
set spi_inputs [get_ports {spi_sclk spi_cs_n spi_mosi}]
set spi_synchronizers [get_pins *u_pin_sync.stage1*/D]
set_max_delay 1.5 -ignore_clock_latency -from $spi_inputs -to $spi_synchronizers
# Hold is not checked into the SPI synchronizers, since the pins are asynchronous to clk_core.
set_false_path -hold -from $spi_inputs -to $spi_synchronizers

# LOG BANK READ
source constraints/collagen_deep_func.sdc
