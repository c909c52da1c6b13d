# LOG BANK READ
# The log banks load their macro edge registers only at the second clk_core edge after the
# macro's read edge, and the drain keeps a bank free of any read or write at the edge between,
# so A_DOUT holds the read data through that edge. Setup is checked at the second edge, since
# the 1024x64 access takes most of a core period. Hold stays at the read edge, because the next
# access of the bank may come at the very edge at which the register takes the read data.
set log_macro_clocks [get_pins *.u_bank.u_*.u_macro/A_CLK]
set log_edge_registers [get_pins *.u_bank.read_data*/D]
set_multicycle_path -setup 2 -from $log_macro_clocks -to $log_edge_registers
set_multicycle_path -hold 1 -from $log_macro_clocks -to $log_edge_registers
