# CLK_OUT REPLICA
# The forwarded clock leaves through the same pad type as the log outputs, behind a delay cell
# that stands for the output register's clock-to-output. That delay is chosen here, as one or
# two cells, for the widest window of the log outputs at the corner given: the least of setup
# and hold slack over every output, both taken against clk_out at the pins.

namespace eval clock_trim {
    variable outputs {log_data* log_valid site_fail*}
    variable chains {
        sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
        {sg13g2_buf_4 sg13g2_dlygate4sd1_1} {sg13g2_buf_1 sg13g2_dlygate4sd1_1}
        {sg13g2_buf_4 sg13g2_dlygate4sd2_1} {sg13g2_buf_2 sg13g2_dlygate4sd2_1}
        {sg13g2_buf_1 sg13g2_dlygate4sd2_1} {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
    }

    proc window {corner} {
        variable outputs
        set setup 1e9
        set hold 1e9
        foreach port [get_ports $outputs] {
            set late [lindex [find_timing_paths -to $port -path_delay max -corner $corner] 0]
            set early [lindex [find_timing_paths -to $port -path_delay min -corner $corner] 0]
            set setup [expr {min($setup, [get_property $late slack])}]
            set hold [expr {min($hold, [get_property $early slack])}]
        }
        return [list $setup $hold]
    }

    # The delay cell keeps its name; a buffer in front of it gets one of its own.
    proc apply {chain} {
        set block [ord::get_db_block]
        set delay [$block findInst u_core.u_out_stage.u_out_delay.u_cell]
        set front [$block findInst u_core.u_out_stage.clk_out_front]
        $delay setDoNotTouch 0
        if {$front ne "NULL"} {
            $front setDoNotTouch 0
            set input [[$front findITerm A] getNet]
            set between [[$delay findITerm A] getNet]
            [$delay findITerm A] disconnect
            [$delay findITerm A] connect $input
            odb::dbInst_destroy $front
            odb::dbNet_destroy $between
        }
        replace_cell [get_cells u_core.u_out_stage.u_out_delay.u_cell] [lindex $chain end]
        if {[llength $chain] == 2} {
            lassign [[$delay findITerm A] getAvgXY] found x y
            set dbu [$block getDbUnitsPerMicron]
            insert_buffer -buffer_cell [lindex $chain 0] \
                -load_pins [get_pins u_core.u_out_stage.u_out_delay.u_cell/A] \
                -location [list [expr {double($x) / $dbu - 3.0}] [expr {double($y) / $dbu}]] \
                -buffer_name u_core.u_out_stage.clk_out_front -net_name u_core.u_out_stage.clk_out_front
            set front [$block findInst u_core.u_out_stage.clk_out_front]
            if {$front eq "NULL"} {
                foreach inst [$block getInsts] {
                    if {[string match "u_core.u_out_stage.clk_out_front*" [$inst getName]]} {
                        $inst rename u_core.u_out_stage.clk_out_front
                    }
                }
            }
            [$block findInst u_core.u_out_stage.clk_out_front] setDoNotTouch 1
        }
        $delay setDoNotTouch 1
    }

    proc trim {corner parasitics} {
        variable chains
        set best ""
        foreach chain $chains {
            apply $chain
            {*}$parasitics
            lassign [window $corner] setup hold
            utl::info FLW 861 [format "clk_out branch %s: setup %.3f ns, hold %.3f ns" $chain $setup $hold]
            if {$best eq "" || min($setup, $hold) > [lindex $best 0]} {
                set best [list [expr {min($setup, $hold)}] $chain]
            }
        }
        apply [lindex $best 1]
        {*}$parasitics
        utl::info FLW 862 "clk_out branch [lindex $best 1], window margin [format %.3f [lindex $best 0]] ns at $corner."
    }
}
