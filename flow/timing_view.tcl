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
