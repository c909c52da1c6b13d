foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

set report [open $::env(CHECK_REPORT) w]
set misses {}
set block [ord::get_db_block]
set name $::env(VIEWS_NAME)

# COUNTS
set masters [dict create]
set supply_pins 0
set open_supply_pins 0
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        if {[$iterm getNet] eq "NULL"} {
            incr open_supply_pins
        }
    }
}
set instances [llength [$block getInsts]]
set ports [llength [$block getBTerms]]
puts $report "ports $ports, instances $instances, nets [llength [$block getNets]], masters [dict size $masters]"
puts $report "supply pins on instances $supply_pins, unconnected $open_supply_pins"
dict for {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    puts $report "  $master $count"
}

# EXPECTED
# The netlist with supply pins must hold the same cells as the one without, every supply
# pin connected.
if {$ports != $::env(VIEWS_PORTS)} {
    lappend misses "$ports ports, expected $::env(VIEWS_PORTS)"
}
if {[info exists ::env(VIEWS_SAME_AS)]} {
    set reference [open $::env(VIEWS_SAME_AS)]
    regexp {instances (\d+)} [read $reference] -> expected
    close $reference
    if {![info exists expected]} {
        lappend misses "no instance count in $::env(VIEWS_SAME_AS)"
    } elseif {$instances != $expected} {
        lappend misses "$instances instances, against $expected in the netlist without supply pins"
    }
    if {$supply_pins == 0 || $open_supply_pins > 0} {
        lappend misses "$open_supply_pins of $supply_pins supply pins unconnected"
    }
}

if {[llength $misses] > 0} {
    puts $report "views $name FAIL: [llength $misses] misses, first: [lindex $misses 0]"
} else {
    puts $report "views $name PASS: linked against the cell LEFs, $ports ports, $instances instances of [dict size $masters] masters"
}
close $report
exit [expr {[llength $misses] > 0}]
