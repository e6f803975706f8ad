# Tool command lines for the build

THREADS ?= 6

# Synthesis: script, output folder, engine count, constraints, sources
synthesize = gatesyn tools/synth.tcl

# Layout: one Tcl stage per call
layout = laypnr -threads $(THREADS) -exit

# Pictures and checks on saved stages
open_layout = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
