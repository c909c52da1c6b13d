# SCAN FLOPS
# Every flop becomes its scan twin (sg13g2_dfrbp_N to sg13g2_sdfrbp_N, and the q variants)
# with SCE on scan_en. The masters differ in their pins, so each flop is rebuilt under its
# own name. This runs before the power grid because scan_replace crashes on IHP once the
# grid exists. SCD is tied low here, one tie cell a flop, until the chains are stitched by
# location after global placement.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
set scan_enable ""
foreach iterm [[$scan_enable_port getNet] getITerms] {
    set pad_output [[$iterm getInst] findITerm p2c]
    if {$pad_output ne "NULL"} {
        set scan_enable [$pad_output getNet]
    }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
    utl::error FLW 821 "No core net behind the scan_en pad."
}

set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie findITerm $tie_pin] connect $tie_net

# Registers that SCAN_EXCLUDED matches keep their plain flops and stay off the chains.
set excluded $::env(SCAN_EXCLUDED)
set kept_off 0
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_dfrbp(q?)_(\d+)$} [[$inst getMaster] getName] -> q_only drive]} {
        continue
    }
    if {$excluded ne "" && [regexp $excluded [$inst getName]]} {
        incr kept_off
        continue
    }
    set scan_master [$db findMaster sg13g2_sdfrbp${q_only}_$drive]
    set name [$inst getName]
    # Pad nets are kept from repair, so their flag is lifted for the swap alone.
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net [$net isDoNotTouch]
            $net setDoNotTouch 0
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net kept} $connections {
        [$scan_inst findITerm $pin] connect $net
        $net setDoNotTouch $kept
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    [$scan_inst findITerm SCD] connect $tie_net
    incr swapped
}
utl::info FLW 822 "Swapped $swapped flops to scan flops, SCE on [$scan_enable getName]."
utl::info FLW 825 "Kept $kept_off flops off the chains."

set tie_library [get_name [get_property [lindex [get_lib_cell [$tie_master getName]] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_library/[$tie_master getName]/$tie_pin
