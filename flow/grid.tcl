# ===========================================================================
# grid.tcl
# Power grid from the M1 rails to the M8 and M9 mesh
# ===========================================================================

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps, over the cell bands and the memories alike
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300

# M6 and M7 keep over 90% of their tracks for the clock trunks. The mesh
# reaches M5 only where they cross, so their straps are narrow but at the
# mesh pitch.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.192 -pitch 10.80 -offset 2.000

# mesh
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.80 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the cut spacing rules on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

# Their supply pins run along M4, so M5 straps at half the core pitch cross
# them. The 8.36 um descriptor memory would otherwise meet only one pair.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {0.54 0.27 0.54 0.27}
add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.650
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
