foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
foreach sdc $::env(VIEWS_SDC) {
    read_sdc $sdc
}
write_sdc -no_timestamp $::env(VIEWS_OUT)

# WORST SLACK
# Timed without parasitics, for the read-back to compare against the written SDC.
set_propagated_clock [all_clocks]
set slack [open $::env(VIEWS_SLACK) w]
puts $slack "setup [sta::format_time [sta::worst_slack_cmd max] 4]"
puts $slack "hold [sta::format_time [sta::worst_slack_cmd min] 4]"
close $slack
