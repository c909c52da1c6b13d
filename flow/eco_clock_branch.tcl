# CLOCK BRANCHES REBUILT
# The tree builder can give the few registers behind one clock gate a branch far deeper and
# longer than the rest of their clock's tree. ECO_CLOCK_GATES lists pairs of a clock gate and
# its clock. The tree buffers below each gate are taken out, and a chain of buffers at the
# centroid of the gate's sinks takes their place, its last stage driving every sink. The chain
# grows one stage at a time until the sinks' mean arrival at slow, on the flow's estimate,
# reaches the median arrival of the clock's register clock pins.
set chain_cell sg13g2_buf_4
set last_cell sg13g2_buf_8
set most_stages 16

set block [ord::get_db_block]
estimate_parasitics -placement

proc branch_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    return NULL
}

proc branch_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    return NULL
}

proc mean_arrival {sinks} {
    set sum 0.0
    foreach sink $sinks {
        set sum [expr {$sum + [get_property [sta::db_to_sta_pin $sink] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $sinks]}]
}

proc add_stage {master name location} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

set count 0
foreach {gate_name clock} $::env(ECO_CLOCK_GATES) {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        utl::error FLW 921 "ECO clock gate $gate_name is not in the design."
    }
    if {[get_clocks -quiet $clock] eq ""} {
        utl::error FLW 922 "ECO clock gate $gate_name: no clock $clock."
    }
    set root [[branch_output $gate] getNet]

    # the gate's tree buffers and sinks, with the inversions on the way to each sink
    set buffers {}
    set nets {}
    set sinks {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match clkbuf_* [$inst getName]] && [regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
                lappend buffers $inst
                set next [[branch_output $inst] getNet]
                lappend nets $next
                lappend queue [list $next [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
            } else {
                if {$inverted} {
                    utl::error FLW 923 "ECO clock gate $gate_name: [$inst getName] sees the inverted clock."
                }
                lappend sinks $iterm
            }
        }
    }
    if {[llength $sinks] == 0 || [llength $buffers] == 0} {
        utl::error FLW 924 "ECO clock gate $gate_name has no tree buffers or no sinks below it."
    }
    set before [mean_arrival $sinks]
    set pins [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"]
    set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]

    # take the old branch out
    set sink_names [lmap sink $sinks {list [[$sink getInst] getName] [[$sink getMTerm] getName]}]
    foreach sink $sinks {
        $sink disconnect
    }
    foreach inst $buffers {
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
    set sinks [lmap entry $sink_names {[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]}]

    # the chain at the sinks' centroid
    set x 0
    set y 0
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set location [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
    set prefix eco_clock_${count}
    set last [add_stage $last_cell ${prefix}_cell_0 $location]
    set net [odb::dbNet_create $block ${prefix}_net_0]
    $net setSigType CLOCK
    [branch_output $last] connect $net
    foreach sink $sinks {
        $sink connect $net
    }
    [branch_input $last] connect $root
    lappend ::eco_nets $root $net
    set first $last
    set stages 1
    estimate_parasitics -placement
    while {[mean_arrival $sinks] < $target} {
        if {$stages == $most_stages} {
            utl::error FLW 925 "ECO clock gate $gate_name: $stages stages do not reach [format %.3f $target] ns."
        }
        set stage [add_stage $chain_cell ${prefix}_cell_$stages $location]
        set net [odb::dbNet_create $block ${prefix}_net_$stages]
        $net setSigType CLOCK
        [branch_input $first] disconnect
        [branch_input $first] connect $net
        [branch_output $stage] connect $net
        [branch_input $stage] connect $root
        lappend ::eco_nets $net
        set first $stage
        incr stages
        estimate_parasitics -placement
    }
    utl::info FLW 926 [format "%s: %d tree buffers out, %d stages in; %d sinks' mean arrival %.3f ns, was %.3f, median of %s %.3f ns." \
        $gate_name [llength $buffers] $stages [llength $sinks] [mean_arrival $sinks] $before $clock $target]
    incr count
}
utl::info FLW 927 "$count clock branches rebuilt."
