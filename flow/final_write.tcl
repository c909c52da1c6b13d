read_db $::env(LAYOUT_FINAL_IN)

# Every new cell must be on the supplies before the database is written.
global_connect

# ONE PIN A PORT
# Each port has a pin on its bond pad and another on the pad cell's own pad pin below it.
# Checkers that read one pin a port refuse the second, so only the bond pad's stays.
foreach bterm [[ord::get_db_block] getBTerms] {
    set pins [$bterm getBPins]
    if {[llength $pins] < 2} {
        continue
    }
    set largest ""
    set largest_area -1
    foreach pin $pins {
        set area 0
        foreach box [$pin getBoxes] {
            set area [expr {$area + double([$box getDX]) * [$box getDY]}]
        }
        if {$area > $largest_area} {
            set largest $pin
            set largest_area $area
        }
    }
    foreach pin $pins {
        if {$pin ne $largest} {
            odb::dbBPin_destroy $pin
        }
    }
}
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_final.sdc
