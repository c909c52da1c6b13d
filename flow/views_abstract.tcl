# LIBRARIES
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)

# SUPPLY PINS ON EVERY BOND PAD
# The layout gives each supply port one pin, on the first of its bond pads. The abstract
# gets a pin on each of them, so that every supply pad is bonded.
set block [ord::get_db_block]
set top_metal [[ord::get_db_tech] findLayer TopMetal2]
set added 0
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL"} {
        continue
    }
    set pinned {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pinned [list [$box xMin] [$box yMin]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
            continue
        }
        set pad [$inst getBBox]
        if {[list [$pad xMin] [$pad yMin]] in $pinned} {
            continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $top_metal [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]
        $bpin setPlacementStatus FIRM
        incr added
    }
}
puts "supply pins added on bond pads: $added"

# VIEWS
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF_RAW)
write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST_PG)
