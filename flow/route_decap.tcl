set block [ord::get_db_block]

# DECAP
# Decap cells go into the row gaps before detailed routing, so that the router sees their
# Metal1. The filler needs every gap filled, so gaps too narrow for a decap get fill cells
# here, which are taken out again and left to the fill step after routing.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

set decaps 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_fill_*" $master] && [string match "DECAP_*" [$inst getName]]} {
        odb::dbInst_destroy $inst
    } elseif {[string match "sg13g2_decap_*" $master]} {
        $inst setPlacementStatus FIRM
        incr decaps
    }
}
global_connect
utl::info FLW 880 "Placed $decaps decap cells before detailed routing."
