# CELLS KEPT AS WRITTEN
# The netlist does not carry synthesis's dont_touch, so the wrapped cells (pad buffers,
# clock muxes, clock gates, delay cells, all named u_cell) get it again here.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
    if {[regexp {(^|[./])u_cell$} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}

# PAD BRANCHES
# An output register drives its pad directly, and a lane data pad feeds exactly its own
# buffer, so repair must not put cells on those nets. Pads whose signal fans out widely
# (clocks, resets) are left to the tree builder and repair.
set nets 0
foreach pad [$block getInsts] {
    if {![string match "sg13g2_IOPad*" [[$pad getMaster] getName]]} {
        continue
    }
    foreach pin {c2p p2c} {
        set iterm [$pad findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {$pin eq "c2p" || [llength [$net getITerms]] == 2} {
            $net setDoNotTouch 1
            incr nets
        }
    }
}
utl::info FLW 841 "Kept $kept wrapped cells and $nets pad nets from repair."
