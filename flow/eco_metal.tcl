read_db $::env(LAYOUT_ECO_IN)
source $::env(FLOW_DIR)/route_layers.tcl

set block [ord::get_db_block]

# Names in the table are written as in the netlist. The database escapes the brackets of
# some of them, so both forms are tried.
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

# CONNECTIONS
# Each row puts one pin of a placed cell on a net, made if it is new. Nothing is placed,
# moved or resized, so the base layers stay as they are.
set table [open $::env(ECO_CONNECTIONS)]
gets $table header
if {$header ne "instance,pin,net,use"} {
    utl::error FLW 890 "$::env(ECO_CONNECTIONS) does not start with instance,pin,net,use."
}
set touched [dict create]
set rows 0
set created 0
global_route -start_incremental
while {[gets $table line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign [split $line ,] inst_name pin_name net_name
    set inst [find_object Inst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 891 "No cell $inst_name in the layout."
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        utl::error FLW 892 "Cell $inst_name has no pin $pin_name."
    }
    set net [find_object Net $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        incr created
    }
    incr rows
    set old [$iterm getNet]
    if {$old eq $net} {
        continue
    }

    # Spare cells and their tie nets are dont_touch, so the mark is lifted around the edit.
    set marked {}
    foreach object [list $inst $net $old] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    foreach object $marked {
        $object setDoNotTouch 1
    }
}
close $table
utl::info FLW 893 "ECO table: $rows connections, $created new nets, [dict size $touched] nets touched."

# ROUTE
# Only the touched nets lose their wires. The router then works on those and on whatever
# their new wires disturb.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_metal_drc.rpt -droute_end_iter 64 -or_seed $::env(OR_SEED) -verbose 1
check_placement

set markers 0
if {[file exists $::env(REPORTS_DIR)/eco_metal_drc.rpt]} {
    set channel [open $::env(REPORTS_DIR)/eco_metal_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
set report [open $::env(LAYOUT_REPORT) w]
puts $report "SUMMARY eco"
puts $report "connections: $rows, new nets: $created, nets touched: [dict size $touched]"
puts $report "router markers $markers, antenna violations [check_antennas]"
close $report
write_db $::env(LAYOUT_ECO_OUT)
