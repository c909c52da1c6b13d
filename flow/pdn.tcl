# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Lines of TopMetal2 wider than 5 um need 5 um to any neighbour that runs beside them for
# over 50 um (TM2.bR). The ring is 10 um wide with 5 um gaps, and the straps stay at 4 um
# and start 14 um inside the ring.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {5.0 5.0} \
    -core_offsets {4.5 4.5} -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 100.0 -spacing 44.0 -offset 20.0 \
    -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 100.0 -spacing 46.0 -offset 10.0 \
    -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs take their supplies on upright Metal4 pins (VDD! in the 39 um along the pin
# edge, VDDARRAY! over the array, VSS! full height). Metal5 stripes cross them every 20 um
# and reach up to the TopMetal1 straps. VDD stripes lie at 8 um and then every 40 um from
# the lower edge, so one lands on VDD! in either orientation and at either macro height (in
# MX at 168 um for 191.34 um, at 328 um for 336.46 um).
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram_grid -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 40.0 -spacing 18.0 -offset 8.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
