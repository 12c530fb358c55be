# ===========================================================================
# scan_swap.tcl
# Replaces every plain flop by its scan twin
# ===========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/query.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# DFFHQN and DFFLQN have SDFH and SDFL twins of the same drive and
# threshold, which add SE and SI to the same CLK, D and QN. The twin has
# other pins, so the instance is made again under its own name.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQx4* $master]} {
    utl::error FLW 831 "[plain_name $inst] is $master, which has no scan twin"
  }
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavor]} {
    if {[is_register $inst]} {
      lappend kept "[plain_name $inst] ($master)"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    utl::error FLW 832 "no scan twin for $master"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 833 "$swapped flops replaced by scan flops"
foreach entry $kept {
  utl::info FLW 834 "left outside the chains: $entry"
}

# ---------------------------------------------------------------------------
# Synchronizer stages
# ---------------------------------------------------------------------------

# The stages of every synchronizer take the fastest-resolving flops. At SS
# an RVT SDFHx1 resolves with a time constant of about 22 ps, which left the
# core side's request synchronizer an MTBF of hours; an LVT SDFHx4 takes
# 8.7 ps.
source $flow_dir/synchronizers.tcl
set resized 0
foreach inst [synchronizer_stages $block] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set fast SDFHx4_ASAP7_75t_L
  } else {
    utl::error FLW 835 "synchronizer stage [plain_name $inst] is $master"
  }
  $inst swapMaster [$db findMaster $fast]
  incr resized
}
utl::info FLW 837 "$resized synchronizer stages on fast flops"

# ---------------------------------------------------------------------------
# Scan enable in the constraints
# ---------------------------------------------------------------------------

read_sdc $flow_dir/shift.sdc
