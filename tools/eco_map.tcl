# Mapping of the ECO patch onto the spare kit

set kit_lib [lindex $argv 0]
set patch [lindex $argv 1]
set out_dir [lindex $argv 2]

set_thread_count 1

# Read the kit alone, so that every gate has a spare twin
read_liberty $kit_lib
read_rtl -top eco_patch $patch

# Join ports that carry one net by assign, since a buffer between them would take a spare for nothing
set_port_buffer -none

# Bound the depth of the patch
# Its paths run between registers on long wires and start from an early spare clock, so the gates get about a
# fifth of the core_clk period. Mapped for area alone, the flag's cone was nine gates deep, and under this bound
# it is five deep for one gate more.
set_max_delay 150 -from [all_inputs] -to [all_outputs]

# Map for the fewest gates within that bound
synthesize -effort max -goal area

# Write the counts and the mapped patch
report_cell_usage -flat > $out_dir/patch_cells.txt
report_results > $out_dir/patch_results.txt
write_netlist -flat -noattr $out_dir/patch_mapped.v
