foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
read_sdc $::env(VIEWS_SDC)

# Parasitics come after the SDC, since a load set later is not timed with them.
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEWS_TOP)_$::env(VIEWS_CORNER) -cell_name $::env(VIEWS_TOP) $::env(VIEWS_OUT)
