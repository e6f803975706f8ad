# Block abstract and netlist

source [file dirname [info script]]/settings.tcl
set lef $::env(LEF)
set raw $::env(RAW_LEF)

# Read the final layout
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# Write the netlist without the fillers and taps, which have no timing view
write_verilog -remove_cells [concat $filler_cells [list $tap_cell]] $::env(NETLIST)

# Write the abstract with every layer in use closed over the die
write_abstract_lef -bloat_occupied_layers $raw

# Find the M7 bands, from the obstructions that span the die from south to north
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    lappend bands [list [$box xMin] [$box xMax]]
}
set bands [lsort -integer -index 0 $bands]
if {[llength $bands] != 3} {
    error "abstract: found [llength $bands] M7 bands, not 3"
}

# Open the bands in the M7 obstruction
# The closed layer would hide the bands from the chip's router. No M7 shape of the block lies in a band, so the
# stretches between the bands hold all of its M7.
set rects {}
set left [$die xMin]
foreach band [concat $bands [list [list [$die xMax] [$die xMax]]]] {
    if {[lindex $band 0] > $left} {
        lappend rects "     RECT  [microns $left] [microns [$die yMin]] [microns [lindex $band 0]] [microns [$die yMax]] ;"
    }
    set left [lindex $band 1]
}
set file [open $raw]
set lines [split [read $file] \n]
close $file
set whole [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
set text {}
set opened 0
set obstructions 0
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    lappend text $line
    if {[string trim $line] eq "OBS"} {
        set obstructions 1
    }
    if {!$obstructions || [string trim $line] ne "LAYER M7 ;"} continue
    set rect [lindex $lines [incr index]]
    if {[lindex $rect 0] ne "RECT" || [llength $rect] != 6 ||
        [lmap a [lrange $rect 1 4] b $whole { expr {abs($a - $b) < 0.001} }] ne {1 1 1 1}} {
        error "abstract: the M7 obstruction in $raw is '[string trim $rect]', not the whole die"
    }
    lappend text {*}$rects
    incr opened
}
if {$opened != 1} {
    error "abstract: $opened M7 obstructions in $raw, not 1"
}
set file [open $lef w]
puts -nonewline $file [join $text \n]
close $file
puts "abstract: M7 bands [lmap band $bands { string cat [microns [lindex $band 0]] - [microns [lindex $band 1]] }] left open"
