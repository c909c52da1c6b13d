source $::env(FLOW_DIR)/outline.tcl

# SRAM BANKS
# Bank b is column b from west to east. Its hi half sits in the upper row with the pins
# facing south (R0), its lo half in the lower row flipped (MX), so both rows face the
# datapath channel between them. Names carry the bank number and the half (lo or low, hi
# or high).
set block [ord::get_db_block]
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    if {![regexp {bank\D*(\d+).*[^a-z](lo|low|hi|high)([^a-z]|$)} [$inst getName] -> bank half]} {
        utl::error FLW 811 "Macro [$inst getName] has no bank number and half in its name."
    }
    set half [string range $half 0 1]
    if {[dict exists $banks $bank,$half]} {
        utl::error FLW 812 "Macros [$inst getName] and [[dict get $banks $bank,$half] getName] are both bank $bank $half."
    }
    dict set banks $bank,$half $inst
}
if {[dict size $banks] != 8} {
    utl::error FLW 813 "Expected eight SRAM macros (four banks, lo and hi), found [dict size $banks]."
}

# COLUMNS AND ROWS
# Columns 0 and 1 sit flush with the core's west edge, 2 and 3 with its east edge, each
# pair at the minimum gap, which leaves one corridor in the middle.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set width $outline::macro_width
set height $outline::macro_height
set gap $outline::macro_pair_gap
set site $outline::site_width
set row $outline::row_height

set east_column [outline::snap_down [expr {$core_right - $width}] $site]
set columns [list \
    $core_left \
    [outline::snap_up [expr {$core_left + $width + $gap}] $site] \
    [outline::snap_down [expr {$east_column - $width - $gap}] $site] \
    $east_column]

set hi_row [expr {$core_bottom + [outline::snap_down \
    [expr {$core_top - $outline::north_band - $height - $core_bottom}] $row]}]
set lo_row [expr {$core_bottom + [outline::snap_down \
    [expr {$hi_row - $outline::datapath_channel - $height - $core_bottom}] $row]}]

foreach bank {0 1 2 3} {
    set x [lindex $columns $bank]
    foreach {half y orient} [list hi $hi_row R0 lo $lo_row MX] {
        set inst [dict get $banks $bank,$half]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus LOCKED
    }
}
utl::info FLW 814 [format "Macro columns at %s um, rows at %.2f and %.2f um, corridor %.2f um." \
    [join [lmap x $columns {format %.2f $x}] " "] $lo_row $hi_row \
    [expr {[lindex $columns 2] - [lindex $columns 1] - $width}]]

# PAIR GAPS
# The gap inside each pair holds a few vertical tracks between two pin-less macro edges.
# Routes that dive through it from the channel overflow there, so the vertical layers are
# blocked and such routes take the corridor.
foreach {west east} {0 1 2 3} {
    foreach half {hi lo} {
        set west_box [[dict get $banks $west,$half] getBBox]
        set east_box [[dict get $banks $east,$half] getBBox]
        foreach layer {Metal2 Metal3 Metal4} {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
        }
    }
}

# HALOS
# The rows are cut a halo short of every macro in the tapcell step.
foreach inst [dict values $banks] {
    set_macro_halo -macro_name [$inst getName] -halo [list $outline::macro_halo $outline::macro_halo]
}
