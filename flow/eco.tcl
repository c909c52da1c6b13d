source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LAYOUT_ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/route_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)

# FIXES
# Each fix is a script of edits on the routed design. It adds the nets whose pins it changed
# to ::eco_nets, so that their wires are taken out and routed again.
set ::eco_nets {}
remove_fillers
global_route -start_incremental
foreach fix $::env(LAYOUT_ECO_FIXES) {
    utl::info FLW 881 "ECO fix [file tail $fix]"
    source $fix
}
detailed_placement
foreach net [lsort -unique $::eco_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# ROUTE AND FILL
# The fillers taken out above include the decap cells, which go back before the router runs.
source $::env(FLOW_DIR)/route_decap.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -or_seed $::env(OR_SEED) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set report [open $::env(LAYOUT_REPORT) w]
set markers 0
if {[file exists $::env(REPORTS_DIR)/eco_drc.rpt]} {
    set channel [open $::env(REPORTS_DIR)/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts $report "SUMMARY eco"
puts $report "fixes: [llength $::env(LAYOUT_ECO_FIXES)], nets rerouted by name: [llength [lsort -unique $::eco_nets]]"
puts $report "router markers $markers, antenna violations [check_antennas]"
close $report
write_db $::env(LAYOUT_ECO_OUT)
