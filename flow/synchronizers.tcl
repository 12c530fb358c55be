# ===========================================================================
# synchronizers.tcl
# Synchronizer stages: fast flops, held by dont_touch
# ===========================================================================

# Every stage of the crossing and reset synchronizers
proc synchronizer_stages {block} {
  set pattern {(^|\.)(u_(req|ack|exchange)_sync\.(meta|sync)_q|g_sync\.stage_q|g_async\.release_q)}
  set stages {}
  foreach inst [$block getInsts] {
    if {[is_register $inst] && [regexp $pattern [plain_name $inst]]} {
      lappend stages $inst
    }
  }
  if {[llength $stages] != 16} {
    utl::error FLW 836 "[llength $stages] synchronizer stages found, 16 expected"
  }
  return $stages
}

# Repair would size the stages down and raise their threshold, since their
# paths have time to spare, so dont_touch holds them from placement on. It
# is lifted while the scan chains and the clock tree connect their pins,
# which a dont_touch instance refuses.
proc hold_synchronizers {block held} {
  foreach inst [synchronizer_stages $block] {
    $inst setDoNotTouch $held
  }
}
