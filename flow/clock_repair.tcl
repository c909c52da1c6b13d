# SPARE FLOPS BACK
set block [ord::get_db_block]
foreach flop $::spare_flops {
    lassign $flop name master location orient pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin net_name} $pins {
        set net [$block findNet $net_name]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$inst findITerm $pin] connect $net
        $net setDoNotTouch $kept
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
}
global_connect
utl::info FLW 864 "Put [llength $::spare_flops] spare flops back in their islands."

# CONSTRAINTS AGAIN
# Port budgets count from the built tree, so the constraints are read once more now.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock_leaves.tcl
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock_branches.tcl
clock_branches::upsize clk_core [[[[ord::get_db_block] findInst u_pad_clk_core] findITerm p2c] getNet] \
    {estimate_parasitics -placement}

# OUTPUT REGISTERS
# The registers that drive output pads get the stronger flop: the pad's rise and fall come
# closer together, which widens the log port's window at the slow corner, and the pad input
# gets a sharp edge. Repair must then leave them as they are, since the log branches are
# matched to clk_out.
set pad_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_IOPadOut*" *] -filter "name == c2p"]
foreach cell [get_cells -of_objects [get_nets -of_objects $pad_inputs]] {
    if {[get_property $cell ref_name] eq "sg13g2_sdfrbpq_1"} {
        replace_cell $cell sg13g2_sdfrbpq_2
    }
    if {[string match "sg13g2_sdfrbpq*" [get_property $cell ref_name]]} {
        set_dont_touch $cell
    }
}
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock_trim.tcl
clock_trim::trim slow {estimate_parasitics -placement}

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
