# ===========================================================================
# own_checks.mk
# Simulator options of the project's own checks
# ===========================================================================

# The reset test runs in four states, the simulator's default. The RTL sets
# no timescale, so the testbench's is given for every file.
CHECKS_SIMULATOR = $(SIM) --timescale 1ns/1ps

# The reset sweep also runs every seed in the compiled simulator, with the
# options that the sign-off bench uses
CHECKS_COMPILED = $(SIM_VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                  --x-initial unique --x-assign unique -j 4
