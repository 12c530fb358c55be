# ==========================================================================
# tools.mk
# Commands of the vendor tools and their fixed options
# ==========================================================================

# Synthesis
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_THREADS := 8

# Place and route, which the flow runs as its OpenROAD
PNR := $(shell command -v laypnr)

# Simulation
SIM          := poppy sim
SIM_VERILATE := poppy verilate

# Equivalence
EQUIV := eqcheck
