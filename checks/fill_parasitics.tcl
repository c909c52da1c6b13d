foreach lef $::env(FILL_LEF) {
    read_lef $lef
}
read_def $::env(FILL_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set nm [expr {[$block getDbUnitsPerMicron] / 1000.0}]

# GROUNDED FILL
# The fill goes into the database as the wires of a ground net of its own, which the
# extraction takes as grounded neighbours of every signal wire. Real fill floats, and couples
# less through it, so this is the upper bound of what the fill adds.
set net [odb::dbNet_create $block fill_ground]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]
set shapes [open $::env(FILL_SHAPES)]
set count 0
while {[gets $shapes line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {![info exists layers($name)]} {
        set layers($name) [$tech findLayer $name]
        if {$layers($name) eq "NULL"} {
            error "no layer $name in the database"
        }
    }
    odb::dbSBox_create $wire $layers($name) [expr {round($x1 * $nm)}] [expr {round($y1 * $nm)}] \
        [expr {round($x2 * $nm)}] [expr {round($y2 * $nm)}] STRIPE
    incr count
}
close $shapes
puts "Added $count fill shapes to net fill_ground."

# EXTRACTION
# The extraction crashes rather than stop on a rules file that it cannot read.
if {![file readable $::env(FILL_RULES)]} {
    error "cannot read the extraction rules $::env(FILL_RULES)"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $::env(FILL_SPEF).raw

# The corner scales the capacitance through the SPEF's units, as in sign-off's own file.
set units {}
set reference [open $::env(FILL_REFERENCE_SPEF)]
while {[gets $reference line] >= 0 && ![string match "\*NAME_MAP*" $line]} {
    if {[regexp {^\*(C_UNIT|R_UNIT) } $line -> unit]} {
        dict set units $unit $line
    }
}
close $reference
if {[dict size $units] != 2} {
    error "no C_UNIT and R_UNIT in the header of $::env(FILL_REFERENCE_SPEF)"
}
set raw [open $::env(FILL_SPEF).raw]
set spef [open $::env(FILL_SPEF) w]
while {[gets $raw line] >= 0} {
    if {[regexp {^\*(C_UNIT|R_UNIT) } $line -> unit]} {
        set line [dict get $units $unit]
    }
    puts $spef $line
}
close $raw
close $spef
file delete $::env(FILL_SPEF).raw

set report [open $::env(CHECK_REPORT) w]
puts $report "fill shapes added to net fill_ground: $count"
puts $report "units as sign-off's file: [join [dict values $units] {, }]"
puts $report "fill_extract PASS: $count fill shapes, parasitics in $::env(FILL_SPEF)"
close $report
