# Timing view of the block

source [file dirname [info script]]/settings.tcl
set corner $::env(CORNER)

# Read the final layout at one corner
# Each corner gets a session of its own, since a session with both loaded writes the slow clock-to-output into the
# fast view.
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_stage $::env(FINAL_DB) propagated
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Write the block as one Liberty cell
write_timing_model -library_name [file rootname [file tail $::env(VIEW)]] -cell_name foulard_hdm $::env(VIEW)

# Derate the delay tables of the written view
# The model writer puts the derates into the setup and hold arcs but leaves the clock-to-output and clock tree
# tables without them, about 22 ps short on core_clk's outputs. Those tables are scaled here, the early ones (the
# groups with an sdf_cond) by the early derate and the others by the late one, so that every arc of the view
# holds the block's own derates.
set file [open $::env(SDC)]
set constraints [read $file]
close $file
foreach side {early late} {
    set found [regexp -all -inline -line "^set_timing_derate -$side (\[0-9.]+) -cell_delay -net_delay\$" $constraints]
    if {[llength $found] != 2} {
        error "timing_view: $::env(SDC) has [expr {[llength $found] / 2}] global $side derates, not 1"
    }
    set derate($side) [lindex $found 1]
}
set file [open $::env(VIEW)]
set lines [split [read $file] \n]
close $file
set kind ""
set early 0
set factor ""
set scaled 0
set text {}
foreach line $lines {
    if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        set kind ""
        set early 0
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> kind]} {
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
        set early 1
    } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
        switch -- $kind {
            rising_edge - falling_edge { set factor $derate([expr {$early ? "early" : "late"}]) }
            max_clock_tree_path { set factor $derate(late) }
            min_clock_tree_path { set factor $derate(early) }
            default { set factor "" }
        }
        if {$factor ne ""} {
            incr scaled
        }
    } elseif {$factor ne "" && [string trim $line] eq "\}"} {
        set factor ""
    } elseif {$factor ne ""} {
        if {![regexp {^\s*(values\s*\()?"[-0-9.e,]+"(\s*,\s*\\|\s*\)\s*;)\s*$} $line]} {
            error "timing_view: line '$line' of a delay table in $::env(VIEW) not understood"
        }
        set line [regsub -all -- {-?[0-9]+(?:\.[0-9]+)?(?:e-?[0-9]+)?} $line "\[format %.3f \[expr {\\0 * $factor}\]\]"]
        set line [subst -novariables -nobackslashes $line]
    }
    lappend text $line
}
if {!$scaled} {
    error "timing_view: no delay table found in $::env(VIEW)"
}
set file [open $::env(VIEW) w]
puts -nonewline $file [join $text \n]
close $file
puts "timing_view: $scaled delay tables derated by $derate(early) and $derate(late)"
