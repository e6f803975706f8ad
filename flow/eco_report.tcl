# Functional timing after the hold ECO

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/corner_report.tcl
set out $::env(OUT_DIR)

# Read the patched design at both corners with the functional constraints
read_corners
read_stage $out/7_eco.odb propagated

# Time it on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage $out/7_eco
report_corners $out/7_eco
report_clock_trees $out/7_eco
