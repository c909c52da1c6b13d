# CLOCKS
create_clock -name clk_core -period 8.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.24 [get_clocks clk_core]

# Each lane clock is forwarded by its own sender, so it is asynchronous to clk_core and to the other lanes.
create_clock -name clk_rx0 -period 10.0 [get_ports clk_rx0]
create_clock -name clk_rx1 -period 10.0 [get_ports clk_rx1]
create_clock -name clk_rx2 -period 10.0 [get_ports clk_rx2]
create_clock -name clk_seq -period 10.0 [get_ports clk_seq]
set_clock_uncertainty -setup 0.30 [get_clocks {clk_rx0 clk_rx1 clk_rx2 clk_seq}]

set divider_mux_out [get_pins -of_objects [get_cells *u_div_mux.u_cell] -filter "direction == output"]

# Defined on the clock mux after the divider register, because a clock on the register's own output stops the tree builder.
create_generated_clock -name clk_div -source [get_ports clk_core] -divide_by 2 $divider_mux_out

# Defined on the pin so that the log outputs are timed against the forwarded clock where the board sees it.
create_generated_clock -name clk_out -source $divider_mux_out -master_clock clk_div -divide_by 1 [get_ports clk_out]
set_clock_uncertainty -setup 0.48 [get_clocks {clk_div clk_out}]

set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode at 125 MHz: every clock mux passes its functional clock and the resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Functional mode at 125 MHz: the scan flip-flops take their data inputs.
set_case_analysis 0 [get_ports scan_en]

# The drain port's setting in use is held at 1 (skid). Above 115 MHz the interface requires
# software to apply setting 1 after every reset, before the sequencer starts, so no record
# reaches the port under setting 0. With this register at 1, log_hold reaches the beat
# registers only through the skid register, which a proof shows, and the direct path, which
# cannot meet 16 ns, is timed in func alone.
set_case_analysis 1 [get_pins u_core.u_out_stage.port_skid*/Q]
