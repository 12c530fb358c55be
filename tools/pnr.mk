# ===========================================================================
# pnr.mk
# Place and route tool of the layout flow
# ===========================================================================

# The layout flow runs the vendor's place and route tool, which takes
# OpenROAD's command line and scripts.
export OPENROAD_EXE = $(shell command -v laypnr)
