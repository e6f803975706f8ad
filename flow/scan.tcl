# Scan insertion of foulard_hdm

source [file dirname [info script]]/settings.tcl
set out $::env(OUT_DIR)

# Read the floorplan
foreach lib $slow_libs {
    read_liberty $lib
}
read_stage $out/1_floorplan.odb ideal
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every flip-flop for its scan twin
# The twin has the same D, CLK and QN pins and adds SE and SI, so the flop is made again under its own name and in
# its own fence. SE goes straight to scan_en, whose buffer tree repair builds.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive]} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    incr swapped
}
puts "scan: swapped $swapped flip-flops"
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DFFL|ASYNC)} [[$inst getMaster] getName]]} {
        error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}

# Place roughly, to stitch by location
global_placement -density $place_density -random_seed $place_seed

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set next "NULL"
        foreach input {CLK A} {
            set pin [$inst findITerm $input]
            if {$pin ne "NULL"} {
                set next $pin
                break
            }
        }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}

# List the scan flops with their places and domains
set flops_file $out/scan_flops.tsv
set file [open $flops_file w]
puts $file "name\tx\ty\tclock"
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "scan: no clock port found behind [$inst getName]"
    }
    lassign [$inst getLocation] x y
    puts $file "[$inst getName]\t$x\t$y\t$clock"
}
close $file

# Order the chains
set chains_file $out/scan_chains.tsv
exec python3 [file dirname [info script]]/../scripts/scan_chains.py $flops_file $chains_file >@ stdout

# Stitch each chain from its scan_in port through SI and QN to its scan_out port
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

set file [open $chains_file r]
gets $file
set chains {}
while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position name
    dict lappend chains $chain $name
}
close $file

dict for {chain names} $chains {
    set net [port_net $block "scan_in\[$chain\]"]
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # Move scan_out from its tie-off to the last flop, and drop the tie-off once it drives nothing
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && [$old getBTermCount] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach driver [lmap iterm [$old getITerms] { $iterm getInst }] {
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $old
        }
    }
}
puts "scan: stitched [dict size $chains] chains"

# Remove tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
        }
    }
    if {$loads == 0} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}

# Save
write_db $out/2_scan.odb
write_def $out/2_scan.def
