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

# The routed-layout repair stage takes its repair from this hook
export ROUTED_REPAIR_HOOK := $(abspath tools/hooks/routed_repair.tcl)

# Hold repair on the global routes, and its options on the routed layout, come from this hook
export HOLD_REPAIR_HOOK := $(abspath tools/hooks/hold_repair.tcl)

# Flat timing takes its timer settings from this hook
export FLAT_TIMING_HOOK := $(abspath tools/hooks/flat_timing.tcl)

# Stages that estimate wires from the extraction rules take them through this hook
export ESTIMATE_HOOK := $(abspath tools/hooks/estimates.tcl)

# Elaboration against the run-time libraries, for the setup step
ELABORATE = sh tools/elaborate.sh
