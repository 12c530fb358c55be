# ===========================================================================
# shift.sdc
# Scan enable left free in the layout
# ===========================================================================

# Under case analysis the scan enable carries no slew, so no repair would
# see its 12,000 loads. It stays free in the layout, and sign-off holds it
# in each mode.
unset_case_analysis [get_ports scan_en]
