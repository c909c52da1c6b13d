# CLOCKS
# The tester drives clk_core alone in shift mode, and every clock mux hands its root to it.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_rx0 -period 40.0 [get_ports clk_rx0]
create_clock -name clk_rx1 -period 40.0 [get_ports clk_rx1]
create_clock -name clk_rx2 -period 40.0 [get_ports clk_rx2]
create_clock -name clk_seq -period 40.0 [get_ports clk_seq]

set divider_mux_out [get_pins -of_objects [get_cells *u_div_mux.u_cell] -filter "direction == output"]

# Defined on the pin, where it carries clk_core from the divider's clock mux in shift mode.
create_generated_clock -name clk_out -source $divider_mux_out -master_clock clk_core -divide_by 1 [get_ports clk_out]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift mode: every clock mux passes clk_core and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# The tester holds the reset pin high while it shifts, because in test mode that pin reaches every register directly.
set_case_analysis 1 [get_ports rst_n]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TESTER PINS
# The tester drives inputs and strobes outputs half a shift period after the rising edge of clk_core.
set tester_inputs [get_ports {rx0_data* rx1_data* rx2_data* seq_data* rst_n spi_sclk spi_cs_n spi_mosi test_mode scan_en log_hold}]
set_input_delay -clock clk_core -max 20.0 $tester_inputs
set_input_delay -clock clk_core -min 0.0 $tester_inputs

set tester_outputs [get_ports {log_data* log_valid site_fail* spi_miso clk_out}]
set_output_delay -clock clk_core -max 20.0 $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs

# PATHS THAT SHIFT DOES NOT USE
# In shift every scan flip-flop takes its scan input, so the data pins below hold no value that
# shift needs. The scan flush simulation drives these pins at random while the chains shift.
set unused_inputs [get_ports {spi_sclk spi_cs_n spi_mosi log_hold}]
# The SPI pins and log_hold reach only data pins of their synchronizers and log port registers in shift.
set_false_path -from $unused_inputs

set capture_inputs [get_pins *.capture*/D]
# Setup is not checked from the lane data pins into the capture registers' data pins, which shift does not use.
set_false_path -setup -from [get_ports {rx0_data* rx1_data* rx2_data* seq_data*}] -to $capture_inputs
