# CELLS RESIZED IN PLACE
# Sign-off's extraction can find a path a little short of setup where the flow's estimate met
# it. ECO_SIZE_CELLS lists pairs of an instance and a stronger cell of the same function (the
# kit's name with another drive strength); each instance takes the new cell, detailed placement
# makes room for it, and the nets on its pins are routed again.
set block [ord::get_db_block]
set count 0
foreach {name master_name} $::env(ECO_SIZE_CELLS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 911 "ECO size cell $name is not in the design."
    }
    if {[$inst isDoNotTouch]} {
        utl::error FLW 912 "ECO size cell $name is kept whole and cannot take another cell."
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 913 "No cell $master_name for $name."
    }
    set old [$inst getMaster]
    set pins_old [lsort [lmap mterm [$old getMTerms] {$mterm getName}]]
    set pins_new [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    if {[regsub {_[0-9]+$} [$old getName] ""] ne [regsub {_[0-9]+$} $master_name ""] || $pins_old ne $pins_new} {
        utl::error FLW 914 "$master_name is not [$old getName] with another drive strength ($name)."
    }
    if {![$inst swapMaster $master]} {
        utl::error FLW 915 "$name could not take $master_name."
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend ::eco_nets [$iterm getNet]
        }
    }
    utl::info FLW 916 "$name: [$old getName] to $master_name."
    incr count
}
utl::info FLW 917 "$count cells resized in place."
