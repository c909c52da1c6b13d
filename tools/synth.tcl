# LIBRARIES
set pdk $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# The corner and filler cells of the pad ring, taken from the kit's placeholder library.
read_liberty $env(SYNTH_RING_LIBERTY)
read_liberty $pdk/sg13g2_sram/lib/$env(SYNTH_SRAM)_slow_1p08V_125C.lib

read_lef -tech $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_io/lef/sg13g2_io.lef
read_lef $pdk/sg13g2_sram/lef/$env(SYNTH_SRAM).lef
flow_source $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# CELLS
# Pads, scan and clock-gate cells, latches, three-state and delay cells are placed by hand or by later steps only.
set_dont_use {
    sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
    sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
}

# The pads drive the ports, so the layout adds no port buffers.
set_layout_estimate -no_port_buffers

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $env(SYNTH_THREADS)

# DESIGN
set parameters {}
foreach setting $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top $env(SYNTH_TOP) {*}$parameters {*}$env(SYNTH_FILES)
link_design

# Wrapped cells (pads, clock gates, clock muxes, delay cells, pad buffers, SRAMs) stay as written.
set placed_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_* || ref_name =~ RM_IHPSG13_*"]
set_dont_touch $placed_cells

read_sdc $env(SYNTH_SDC)

# The log outputs leave their registers straight through the pads, and their window against
# clk_out is met by the clock structure in layout. Synthesis takes the forwarded clock as ideal
# at the pin, would count them as missed by the pad's delay and relax that clock for it.
set_false_path -to [get_ports {log_data* log_valid site_fail*}]

# SYNTHESIS
set out $env(SYNTH_OUT)
synthesize -stages $out/stages -removed $out/removed.tsv

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
write_register_record $out/registers.tsv

write_netlist $out/$env(SYNTH_TOP).v
