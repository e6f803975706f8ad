# Picture of a saved stage

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# Show cells, macros, pins and the M7 keep-outs, without the supply grid
set options {}
foreach {control value} {
    "Nets/Power" false "Nets/Ground" false "Instances/StdCells/*" true "Instances/Physical/*" false
    "Misc/Instances/Blockages" true "Misc/Scale bar" true
} {
    lappend options -display_option [list $control $value]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
