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
# change within 35 ns of it, so 35 ns less three periods remain from the clk_core pin (8.912 ns in
# func, 11.0 ns in fast), the 1.5 ns bound of the SPI inputs being offset by at least 1.5 ns of clock
# insertion at the synchronizer.
set core_period [get_property [get_clocks clk_core] period]
set_output_delay -clock clk_core -max [expr {4 * $core_period - 35.0}] [get_ports spi_miso]
set_output_delay -clock clk_core -min 0.0 [get_ports spi_miso]

# LANE CROSSINGS
# Every crossing is bounded by 8.0 ns, one period of clk_core at 125 MHz, in both functional modes.
# A lane FIFO word is read in clk_core only after its write pointer has passed the synchronizer.
set fifo_words [get_cells *.storage*]
set step_inputs [get_pins {*u_step.fails*/D *u_step.nibble*/D}]
set_max_delay 8.0 -ignore_clock_latency -from $fifo_words -to $step_inputs
# Hold is not checked on the FIFO words, which stand still while they are read.
set_false_path -hold -from $fifo_words -to $step_inputs

# Gray write pointers enter clk_core through two-stage synchronizers.
set write_pointers [get_cells *.write_gray*]
set write_synchronizers [get_pins *u_write_sync.stage1*/D]
set_max_delay 8.0 -ignore_clock_latency -from $write_pointers -to $write_synchronizers
# Hold is not checked into the write pointer synchronizers, which change one bit at a time.
set_false_path -hold -from $write_pointers -to $write_synchronizers

# Gray read pointers return to the lane clocks through two-stage synchronizers.
set read_pointers [get_cells *.read_gray*]
set read_synchronizers [get_pins *u_read_sync.stage1*/D]
set_max_delay 8.0 -ignore_clock_latency -from $read_pointers -to $read_synchronizers
# Hold is not checked into the read pointer synchronizers, which change one bit at a time.
set_false_path -hold -from $read_pointers -to $read_synchronizers

# The lane overflow flag is a level that enters clk_core through a synchronizer.
set lane_overflows [get_cells *.overflow_lane*]
set overflow_synchronizers [get_pins *u_overflow_sync.stage1*/D]
set_max_delay 8.0 -ignore_clock_latency -from $lane_overflows -to $overflow_synchronizers
# Hold is not checked into the overflow synchronizers, whose input is a level.
set_false_path -hold -from $lane_overflows -to $overflow_synchronizers

# Lane enable, lane reset and the core reset hold each lane through its own reset synchronizer.
set lane_holds [get_cells {*u_step.run* *u_core_reset.stage2*}]
set lane_reset_pins [get_pins *u_lane_reset.stage*/RESET_B]
set_max_delay 8.0 -ignore_clock_latency -from $lane_holds -to $lane_reset_pins
# Removal is not checked into the lane reset synchronizers, which release in the lane clock.
set_false_path -hold -from $lane_holds -to $lane_reset_pins

# RESET AND SPI CROSSINGS
# The reset pin asserts the core reset synchronizer at once, and it releases in clk_core.
set core_reset_pins [get_pins *u_core_reset.stage*/RESET_B]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_pins
# Removal is not checked from the reset pin, whose release is synchronized.
set_false_path -hold -from [get_ports rst_n] -to $core_reset_pins

# SPI pins are sampled by clk_core through two-stage synchronizers. The bound is 1.5 ns, not a
# period, because the spi_miso budget counts the input pad and the route to the first stage.
set spi_inputs [get_ports {spi_sclk spi_cs_n spi_mosi}]
set spi_synchronizers [get_pins *u_pin_sync.stage1*/D]
set_max_delay 1.5 -ignore_clock_latency -from $spi_inputs -to $spi_synchronizers
# Hold is not checked into the SPI synchronizers, since the pins are asynchronous to clk_core.
set_false_path -hold -from $spi_inputs -to $spi_synchronizers

# SCAN LOCKUP LATCHES
# A lockup latch drives only the scan data pin of the next chain segment, so in the functional
# modes, with scan_en at 0, no path through it carries data. A latch on a lane clock is a
# crossing into clk_core or another lane there, and keeps a bound.
set lane_lockups [all_registers -level_sensitive -cells -clock {clk_rx0 clk_rx1 clk_rx2 clk_seq}]
if {[llength $lane_lockups] > 0} {
    set scan_data_pins [get_pins */SCD]
    # The lane lockup latches carry scan data only in shift, where every clock mux passes clk_core.
    set_max_delay 8.0 -ignore_clock_latency -from $lane_lockups -to $scan_data_pins
    # Hold is not checked from the lane lockup latches, whose paths carry data only in shift.
    set_false_path -hold -from $lane_lockups -to $scan_data_pins

    # Neither setup nor hold is checked from the lane data pins into a chain's first lockup latch.
    # The pins carry scan_in only in shift, and in the functional modes the latch feeds just a
    # scan data pin that no register reads. Timed, the latch borrows and its 0 ns hides each lane
    # clock's worst path.
    set_false_path -from [get_ports {rx0_data* rx1_data* rx2_data* seq_data*}] -to [get_pins scan_lockup_*/D]
}
