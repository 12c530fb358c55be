# ===========================================================================
# own_checks.mk
# Simulator options of the project's own checks
# ===========================================================================

# The reset test runs in four states, the simulator's default. The RTL sets
# no timescale, so the testbench's is given for every file.
CHECKS_SIMULATOR = $(SIM) --timescale 1ns/1ps
