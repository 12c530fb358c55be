# ===========================================================================
# geometry.tcl
# Bands, columns and macro sites of the floorplan
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_w  [expr {$core_x1 - $core_x0}]
set die_y1  [expr {[$die yMax] / double($dbu)}]

set site_w 0.054
set row_h  0.270

# Macro origins step by 2.16 um in y, which puts every row edge and every
# M4 pin of the kit's memories on a track.
set macro_y_step 2.16

# Memories that abut leave their obstructions a few nm apart, which breaks
# spacing on M1 to M4, and pins near an abutted edge can't be reached.
set macro_gap 1.08

proc snap {value step {direction round}} {
  set nudge [dict get {floor 1e-6 ceil -1e-6 round 0.0} $direction]
  return [expr "${direction}(double($value) / $step + $nudge) * $step"]
}

# macro sizes
foreach {role master} {bank fakeram_256x64 tap fakeram7_128x64 desc fakeregfile_64x64} {
  set lef [[ord::get_db] findMaster $master]
  set ${role}_master $master
  set ${role}_w [expr {[$lef getWidth] / double($dbu)}]
  set ${role}_h [expr {[$lef getHeight] / double($dbu)}]
}

# ---------------------------------------------------------------------------
# Bands, north to south
# ---------------------------------------------------------------------------

set north_h    12.0
set bank_pitch [snap [expr {$bank_h + $macro_gap}] $macro_y_step ceil]
set bank_y0    [snap [expr {$core_y1 - $north_h - $bank_pitch - $bank_h}] $macro_y_step]
set bank_y1    [expr {$bank_y0 + $bank_pitch + $bank_h}]
set south_h [expr {$bank_y0 - $core_y0}]

# ---------------------------------------------------------------------------
# Columns and bank groups
# ---------------------------------------------------------------------------

set column_w [expr {$core_w / 4.0}]
set center_x [expr {$core_x0 + 2 * $column_w}]
set spine_w  10.0

# A group is two banks either side of its spine with the descriptor memory
# against its back. Groups 0 and 1 are laid out eastward from their column's
# west edge, groups 2 and 3 westward from their column's east edge, so each
# column keeps one gap beside its descriptor memory.
for {set g 0} {$g < 4} {incr g} {
  set column_x0($g) [expr {$core_x0 + $g * $column_w}]
  set column_x1($g) [expr {$column_x0($g) + $column_w}]
  if {$g < 2} {
    set x [snap $column_x0($g) $site_w ceil]
    set bank_x($g,0) $x
    set bank_x($g,1) [snap [expr {$x + $bank_w + $spine_w}] $site_w ceil]
    set desc_x($g)   [snap [expr {$bank_x($g,1) + $bank_w + $macro_gap}] $site_w ceil]
    set gap_x0($g)   [expr {$desc_x($g) + $desc_w}]
    set gap_x1($g)   [expr {$g == 0 ? $column_x1($g) : $center_x}]
  } else {
    set x [snap [expr {$column_x1($g) - $bank_w}] $site_w floor]
    set bank_x($g,1) $x
    set bank_x($g,0) [snap [expr {$x - $spine_w - $bank_w}] $site_w floor]
    set desc_x($g)   [snap [expr {$bank_x($g,0) - $macro_gap - $desc_w}] $site_w floor]
    set gap_x0($g)   [expr {$g == 3 ? $column_x0($g) : $center_x}]
    set gap_x1($g)   $desc_x($g)
  }
}

# Bank b sits in group b/4: west or east of the spine by bit 0, lower or
# upper row by bit 1. The west bank faces east, so its pins meet the spine.
for {set b 0} {$b < 16} {incr b} {
  set g [expr {$b / 4}]
  set side [expr {$b % 2}]
  set bank_site($b) [list $bank_x($g,$side) [expr {$bank_y0 + (($b / 2) % 2) * $bank_pitch}] \
                       [expr {$side == 0 ? "MY" : "R0"}]]
}

# Descriptor memories stand at the foot of the bank band facing their gap.
for {set g 0} {$g < 4} {incr g} {
  set desc_site($g) [list $desc_x($g) $bank_y0 [expr {$g < 2 ? "MY" : "R0"}]]
}

# Tap memories stand back to back on the boundaries between columns 0 and 1
# and between 2 and 3, halfway up the south band, facing their FIR.
set tap_y [snap [expr {$core_y0 + ($south_h - $tap_h) / 2.0}] $macro_y_step]
for {set c 0} {$c < 4} {incr c} {
  if {$c % 2 == 0} {
    set x [snap [expr {$column_x1($c) - $tap_w - $macro_gap / 2}] $site_w floor]
    set tap_site($c) [list $x $tap_y R0]
  } else {
    set x [snap [expr {$column_x0($c) + $macro_gap / 2}] $site_w ceil]
    set tap_site($c) [list $x $tap_y MY]
  }
}

# ---------------------------------------------------------------------------
# South edge spans
# ---------------------------------------------------------------------------

set pin_track  0.048
set pin_margin 1.0
set dac_pitch  [expr {24 * $pin_track}]
set dac_span   [expr {32 * $dac_pitch}]
set load_pitch [expr {6 * $pin_track}]
set load_pins  78
set load_x1    [expr {$core_x1 - $pin_margin}]
set load_x0    [expr {$load_x1 - $load_pins * $load_pitch}]

# Each lane is centered under its column, but lane 3 must clear the load port.
for {set c 0} {$c < 4} {incr c} {
  set x [expr {($column_x0($c) + $column_x1($c) - $dac_span) / 2.0}]
  if {$c == 3} {
    set x [expr {min($x, $load_x0 - 2 * $pin_margin - $dac_span)}]
  }
  set dac_x0($c) $x
  set dac_x1($c) [expr {$x + $dac_span}]
}

# ---------------------------------------------------------------------------
# North edge spans
# ---------------------------------------------------------------------------

# The clocks enter at the middle, where their trees start.
set host_x0    [expr {$core_x0 + $pin_margin}]
set host_x1    [expr {$center_x - 4.0}]
set clock_x0   [expr {$center_x - 2.0}]
set clock_x1   [expr {$center_x + 2.0}]
set control_x0 [expr {$center_x + 4.0}]
set control_x1 [expr {$core_x1 - $pin_margin}]
