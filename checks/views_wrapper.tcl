# Writes a top module that holds the chip as one instance of its timing model, with the
# ports of the netlist's top module.
proc write_wrapper {netlist top path} {
    set source [open $netlist]
    set ports {}
    set declarations {}
    set in_top 0
    while {[gets $source line] >= 0} {
        if {[regexp "^module $top\\M" $line]} {
            set in_top 1
        } elseif {$in_top && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+);} $line -> direction range name]} {
            lappend ports $name
            lappend declarations "  $direction $range$name;"
        } elseif {$in_top && [regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
    }
    close $source
    set wrapper [open $path w]
    puts $wrapper "module views_top ([join $ports {, }]);"
    puts $wrapper [join $declarations "\n"]
    puts $wrapper "  $top u_chip ([join [lmap port $ports { format {.%s(%s)} $port $port }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    return [llength $ports]
}
