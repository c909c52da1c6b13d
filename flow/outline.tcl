namespace eval outline {
    # PAD RING
    variable seal_ring_offset 70.0
    variable bond_pad_size 70.0
    variable pad_length 180.0
    variable pad_width 80.0
    variable south_signal_pads 32
    variable south_supply_pairs 5
    variable south_gaps 2

    # The kit's IOVdd pad breaks Cnt.b where it abuts an IOVss pad on its right, as the south
    # row places them twice, so a 1 um filler goes between them (pad_ring.tcl).
    variable pad_gap 1.0

    # power ring between the pads' inner edge and the core
    variable ring_space 35.0

    # CORE AREA
    # The log's SRAM and the placed cell area at RTL freeze are set for each part by its
    # make (LAYOUT_SRAM_LEF, LAYOUT_CELL_AREA); the defaults are the standard part's.
    variable macro_count 8
    variable macro_lef [expr {[info exists ::env(LAYOUT_SRAM_LEF)] ? $::env(LAYOUT_SRAM_LEF) :
        "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"}]
    variable cell_area [expr {[info exists ::env(LAYOUT_CELL_AREA)] ? $::env(LAYOUT_CELL_AREA) : 615357.0}]
    variable utilization 0.53

    # MACRO ROWS
    variable north_band 60.0
    variable datapath_channel 160.0
    variable macro_pair_gap 10.0
    variable macro_halo 10.0
    variable register_rows 6              ;# rows along each macro's pin edge for its read registers
    variable channel_density 25.0         ;# % of the rest of the channel that cells may fill

    # GRID
    variable site_width 0.48
    variable row_height 3.78
    variable track_pitch_y 0.42

    # MACRO SIZE
    set lef [open $macro_lef]
    set found [regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} [read $lef] -> macro_width macro_height]
    close $lef
    if {!$found} {
        error "$macro_lef has no SIZE line"
    }

    # DERIVED SIZES
    proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
    proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

    variable pad_edge [expr {$seal_ring_offset + $bond_pad_size + $pad_length}]
    variable south_pads [expr {$south_signal_pads + 2 * $south_supply_pairs}]
    variable south_row [expr {$south_pads * $pad_width + $south_gaps * $pad_gap}]
    variable die_width [expr {2 * $pad_edge + $south_row}]

    variable core_x [snap_up [expr {$pad_edge + $ring_space}] $site_width]
    variable core_y [snap_up [expr {$pad_edge + $ring_space}] $track_pitch_y]
    variable core_width [snap_down [expr {$die_width - 2 * $core_x}] $site_width]

    variable macro_area [expr {$macro_count * $macro_width * $macro_height}]
    variable core_height [snap_up [expr {($macro_area + $cell_area) / $utilization / $core_width}] $row_height]
    # the pad rows sit on a 1 um grid
    variable die_height [snap_up [expr {2 * $core_y + $core_height}] 1.0]

    variable corridor [expr {$core_width - 4 * $macro_width - 2 * $macro_pair_gap}]

    # Lower edges of the two macro rows, the upper one a north band below the core's top and
    # the lower one a datapath channel below that, both on the row grid.
    variable hi_row [expr {$core_y + [snap_down [expr {$core_height - $north_band - $macro_height}] $row_height]}]
    variable lo_row [expr {$core_y + [snap_down [expr {$hi_row - $datapath_channel - $macro_height - $core_y}] $row_height]}]
}

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
    switch -- [lindex $argv 0] {
        die {
            puts [format "0 0 %.3f %.3f" $outline::die_width $outline::die_height]
        }
        core {
            puts [format "%.3f %.3f %.3f %.3f" $outline::core_x $outline::core_y \
                [expr {$outline::core_x + $outline::core_width}] [expr {$outline::core_y + $outline::core_height}]]
        }
        default {
            foreach name {macro_width macro_height cell_area die_width die_height core_width core_height corridor lo_row hi_row} {
                puts [format "%-12s %12.3f" $name [set outline::$name]]
            }
        }
    }
}
