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

# M6 and M7 carry the clock trunks, so their straps stay at the mesh pitch
# and take 12% of the M6 tracks and 7% of the M7 tracks. Each strap lies
# under the mesh strap of its own net (2.7 um between a VDD and a VSS strap
# on M6 to M9), so the supply drops to M6 through a via stack and never runs
# along a narrow M7 strap. M6 is the wider of the two because it spreads the
# current to the M5 straps over the descriptor memories, the worst spot.
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 2.156 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.412 -pitch 10.80 -offset 2.000

# The mesh spreads the supply from the bumps. M8 may be at most 2 um wide,
# so both layers take twice the straps of M6 and M7 instead.
add_pdn_stripe -grid core -layer M8 -width 1.700 -spacing 1.000 -pitch 5.40 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.700 -spacing 1.000 -pitch 5.40 -offset 2.000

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
