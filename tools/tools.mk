# Tools of the flow

# Synthesis, place and route, simulation, equivalence
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis runs tools/synth.tcl, which takes its settings from SYNTH_* in the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_EFFORT ?= medium

# SLVT cells count this share larger than their LVT twins
SYNTH_LEAK_PRICE ?= 0.1

# Elaboration against the run-time libraries, for the setup step
ELABORATE = sh tools/elaborate.sh
