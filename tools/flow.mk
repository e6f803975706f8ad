# Tool command lines for the build

THREADS ?= 8
export THREADS

# Synthesis: script, output folder, engine count, constraints, sources
synthesize = gatesyn tools/synth.tcl

# Layout: one Tcl stage per call
layout = laypnr -threads $(THREADS) -exit
