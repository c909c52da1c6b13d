# SLOW BRANCHES
# The metal fill, which sign-off's extraction leaves out, adds most delay where a tree buffer
# drives a long wire. In one layout a sg13g2_buf_2 whose stage took 0.39 ns at slow, where no
# other took over 0.28 ns, held the latest sinks of clk_core, and the fill took its skew from
# 0.54 to 0.62 ns. A tree buffer whose stage lies well over the median of the tree gets the
# next drive up, until it no longer does. Below a buffer sized in one round, the next round
# judges again, since a weak driver also slows the stages that it feeds.
namespace eval clock_branches {
    variable sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    variable margin 0.08

    proc rise_arrival {pin} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        expr {$path eq "NULL" ? "" : [sta::time_sta_ui [$path arrival]]}
    }

    # Buffers of the tree below ROOT that drive three cells or more, as {name stage_ns parent},
    # from the root down.
    proc stages {root} {
        set found {}
        set nets [list $root]
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    continue
                }
                set output ""
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        set output [$out getNet]
                    }
                }
                if {$output eq "" || $output eq "NULL"} {
                    continue
                }
                lappend nets $output
                if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]] || [llength [$output getITerms]] < 3
                    || [$inst isDoNotTouch]} {
                    continue
                }
                set name [$inst getName]
                set in [rise_arrival [get_pins $name/A]]
                set out [rise_arrival [get_pins $name/X]]
                if {$in ne "" && $out ne ""} {
                    lappend found [list $name [expr {$out - $in}] [[[$net getFirstOutput] getInst] getName]]
                }
            }
        }
        return $found
    }

    proc upsize {clock root parasitics} {
        variable sizes
        variable margin
        set changed 0
        for {set round 0} {$round < 3} {incr round} {
            set found [stages $root]
            if {[llength $found] == 0} {
                utl::error FLW 870 "No tree buffers found below [$root getName]."
            }
            set delays [lsort -real [lmap entry $found {lindex $entry 1}]]
            set median [lindex $delays [expr {[llength $delays] / 2}]]
            set moved {}
            foreach entry $found {
                lassign $entry name delay parent
                if {$delay <= $median + $margin || $parent in $moved} {
                    continue
                }
                set master [get_property [get_cells $name] ref_name]
                set next [lsearch -exact $sizes $master]
                if {$next < 0 || $next == [llength $sizes] - 1} {
                    continue
                }
                set stronger [lindex $sizes [expr {$next + 1}]]
                replace_cell [get_cells $name] $stronger
                utl::info FLW 871 [format "%s: stage %.3f ns against a median of %.3f ns, %s to %s." \
                    $name $delay $median $master $stronger]
                lappend moved $name
            }
            if {[llength $moved] == 0} {
                break
            }
            incr changed [llength $moved]
            {*}$parasitics
        }
        utl::info FLW 872 "$changed tree buffers of $clock sized up."
    }
}
