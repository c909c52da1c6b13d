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
