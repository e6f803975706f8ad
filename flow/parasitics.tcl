# Parasitics of the block

source [file dirname [info script]]/settings.tcl

# Read the final layout
read_db $::env(FINAL_DB)
set_thread_count $threads

# Extract the signal nets with their couplings
# The kit gives one set of extraction rules, so the slow and the fast SPEF hold the same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
