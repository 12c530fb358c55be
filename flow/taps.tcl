# ===========================================================================
# taps.tcl
# Well taps and end caps, with row cuts around the memories
# ===========================================================================

# The kit's rule is a tap within 30 um of every cell along both its wells,
# so 25 um between taps in a row leaves margin at row ends.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

source [file join [file dirname [file normalize [info script]]] spares.tcl]
