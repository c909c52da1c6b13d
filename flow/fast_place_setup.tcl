source $::env(FLOW_DIR)/place_setup.tcl

# SKID REGISTERS
# The skid register and the setting in use are fenced into the rows below the log_hold pad.
# Left to the placer, the setting in use stood halfway between the pad and the csr, which
# writes it, about 900 um below the log port leaf that clocks it. That leaf then spread the
# clk_div sinks over 0.33 ns at slow, and the output window missed by as much.
set pad_box [[$block findInst u_pad_log_hold] getBBox]
set core_top [expr {[$core yMax] / $dbu}]
set region [odb::dbRegion_create $block skid_registers]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$pad_box xMin] [expr {round(($core_top - 4 * $outline::row_height) * $dbu)}] \
    [$pad_box xMax] [$core yMax]
set group [odb::dbGroup_create $region skid_registers]
set count 0
foreach inst [$block getInsts] {
    if {[regexp {^u_core\.u_out_stage\.(hold_late|port_skid)} [$inst getName]] && [[$inst getMaster] isSequential]} {
        $group addInst $inst
        incr count
    }
}
if {$count != 2} {
    utl::error FLW 901 "Found $count skid registers in u_core.u_out_stage, not 2."
}
utl::info FLW 902 "Fenced the skid registers below the log_hold pad."

# DIVIDER
# The divider register and its clock mux are fenced into the rows below the clk_out pad, where
# the log port leaves of clk_div stand. Left to the placer, they stood below bank 3 in one
# layout, the tree crossed bank 2 to reach the leaves, and the router took that net round the
# east end of bank 3 (0.37 pF): clk_out then missed its zero output delay against clk_div by
# 0.38 ns at slow in the fast mode, at global route.
set pad_box [[$block findInst u_pad_clk_out] getBBox]
set region [odb::dbRegion_create $block divider]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$pad_box xMin] [expr {round(($core_top - 4 * $outline::row_height) * $dbu)}] \
    [$pad_box xMax] [$core yMax]
set group [odb::dbGroup_create $region divider]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name eq "u_core.u_out_stage.u_div_mux.u_cell"
        || ([regexp {^u_core\.u_out_stage\.divider} $name] && [[$inst getMaster] isSequential])} {
        $group addInst $inst
        incr count
    }
}
if {$count != 2} {
    utl::error FLW 903 "Found $count cells of the divider and its mux in u_core.u_out_stage, not 2."
}
utl::info FLW 904 "Fenced the divider and its clock mux below the clk_out pad."
