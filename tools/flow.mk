# Tool command lines for the build

THREADS ?= 8
export THREADS

# Synthesis: script, output folder, engine count, constraints, sources
synthesize = gatesyn tools/synth.tcl

# Mapping of an ECO patch onto the spare kit: script, kit Liberty, patch, output folder
map_patch = gatesyn tools/eco_map.tcl

# Layout: one Tcl stage per call
layout = laypnr -threads $(THREADS) -exit
