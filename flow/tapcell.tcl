source $::env(FLOW_DIR)/outline.tcl

# The macro placer, which finds every macro fixed, still leaves soft blockages over the
# halos and over the channel and north band beside the outer columns, which it takes for
# notches. Those areas are placed on purpose, so the blockages go.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}

# IHP needs no well taps. Rows stop a halo short of each macro, and what is left of them
# in the gaps between paired macros is too narrow to keep.
cut_rows -halo_width_x $outline::macro_halo -halo_width_y $outline::macro_halo -row_min_width 20.0
