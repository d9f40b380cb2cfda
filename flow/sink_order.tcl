# GATE SINK BISECTION
# The clock-tree stage clones a gate into groups by halving its sinks, and the scan stage chains a gate's registers
# by the same halving taken down to single sinks. Every clone group is then one run of a chain, whatever rule stops
# the halving, as long as both stages start from the same sink list and the same locations. The sort is stable, so
# sinks on one row or column keep their order on the net, and a change to that order changes the groups.
proc bisect_sinks {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap iterm $sinks {
    list [lindex [[$iterm getInst] getLocation] $axis] $iterm
  }]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 1}]
  set high [lmap pair [lrange $sorted $half end] {lindex $pair 1}]
  return [list $low $high]
}

proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  lassign [bisect_sinks $sinks] low high
  return [concat [split_sinks $low $limit] [split_sinks $high $limit]]
}
