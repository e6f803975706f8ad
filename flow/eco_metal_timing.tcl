# Timing of the metal-only ECO in one mode

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/corner_report.tcl
set out $::env(OUT_DIR)
set release $::env(RELEASE_DIR)
set mode $::env(MODE)
set prefix $out/8_metal.$mode

# Read the patched layout at both corners with the constraints of the mode
read_corners
read_stage $release/8_metal.odb propagated

# Time it on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage $prefix
report_corners $prefix
report_clock_trees $prefix

# Read the changed nets and the spare flip-flops put to use
set file [open $out/8_metal.nets.txt r]
set nets [split [string trim [read $file]] \n]
close $file
set flops {}
set file [open $::env(EDITS) r]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "use"} continue
    set inst [[ord::get_db_block] findInst [lindex $fields 1]]
    if {$inst eq "NULL"} {
        error "eco_timing: no instance [lindex $fields 1]"
    }
    if {[[$inst getMaster] isSequential]} {
        lappend flops [$inst getName]
    }
}
close $file
puts "eco_timing: $mode, [llength $nets] changed nets, [llength $flops] spare flip-flops in use"

# List every path through each changed net at each corner, setup and hold, worst path of each in full
set table [open $prefix.paths.tsv w]
puts $table [join {kind mode scene check net startpoint endpoint slack_ps} \t]
set text [open $prefix.through.txt w]
puts $text "Paths through the changed nets, $mode mode, on extracted parasitics"
set failing {}
foreach name $nets {
    set net [get_nets -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
    if {![llength $net]} {
        error "eco_timing: no net $name"
    }
    foreach scene {slow fast} {
        foreach delay {max min} {
            set check [dict get {max setup min hold} $delay]
            set paths [find_timing_paths -through $net -scenes $scene -path_delay $delay -group_path_count 100000 \
                -endpoint_path_count 1]
            puts $text "\n$name, $scene, $check: [llength $paths] endpoints"
            foreach path $paths {
                set slack [get_property $path slack]
                set endpoint [get_full_name [get_property $path endpoint]]
                puts $table [join [list path $mode $scene $check $name [get_full_name [get_property $path startpoint]] \
                    $endpoint [format %.1f $slack]] \t]
                if {$slack < 0} {
                    lappend failing "$check at $endpoint through $name, $scene, slack [format %.1f $slack] ps"
                }
            }
            if {[llength $paths]} {
                close $text
                report_checks -through $net -scenes $scene -path_delay $delay -fields {slew cap fanout} -digits 1 \
                    >> $prefix.through.txt
                set text [open $prefix.through.txt a]
            }
        }
    }
}

# Give the clock arrival at each spare flip-flop in use
# Instance names come escaped from odb, so they are taken back to the timer's plain form first.
puts $text "\nClock arrival at the spare flip-flops in use"
foreach flop $flops {
    set name [regsub -all {\\(.)} $flop {\1}]
    foreach scene {slow fast} {
        set arrival [clock_arrival [get_pins [string map {[ \\[ ] \\]} $name]/CLK] core_clk $scene]
        if {$arrival eq ""} {
            error "eco_timing: no core_clk arrival at $name/CLK at $scene"
        }
        puts $table [join [list clock $mode $scene arrival core_clk "" $name/CLK [format %.1f $arrival]] \t]
        puts $text [format "%-40s %-6s %8.1f ps" $name/CLK $scene $arrival]
    }
}
close $table

# Name each path that would need a fix, which may only be a spare buffer taken into the edit list
foreach failure $failing {
    puts $text "miss: $failure"
    puts "eco_timing: miss: $failure"
}
set verdict [expr {[llength $failing] ? "FAIL" : "PASS"}]
puts $text "$verdict paths through the changed nets, $mode mode"
close $text
puts "eco_timing: $verdict, [llength $failing] failing paths through the changed nets in $mode"
if {[llength $failing]} {
    exit 1
}
