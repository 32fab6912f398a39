# KERNEL CONFIGURATION ANCHOR (experiment, off unless KER_ANCHOR = 1)
# The kernel's configuration registers u_ctrl.ker_a and ker_b are written
# from the ring station but read only by the kernel, whose b_coef subtractor
# reads nothing else. Left free, global placement puts the registers and the
# subtractor beside the station, about 1 mm from the shared multiplier that
# the subtractor feeds (run record ker_anchor). Before the top's global
# placement this holds the 32 registers, as FIRM, in a block of 8 x 4 around
# the centroid of KER_ANCHOR_PATTERN's cells in the skip-IO placement, so
# that the subtractor settles beside the multiplier. ker_release.tcl frees
# them again after global placement, so that legalisation and repair treat
# them as any other cell.
set block [ord::get_db_block]
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[string match $::env(KER_ANCHOR_PATTERN) [$inst getName]]} {
    set location [$inst getLocation]
    set sum_x [expr {$sum_x + [lindex $location 0]}]
    set sum_y [expr {$sum_y + [lindex $location 1]}]
    incr count
  }
}
if {$count == 0} {
  error "ker anchor: no cells match $::env(KER_ANCHOR_PATTERN)"
}
set anchor_x [expr {$sum_x / $count}]
set anchor_y [expr {$sum_y / $count}]
set ::ker_anchored {}
set index 0
foreach inst [$block getInsts] {
  if {![regexp {^u_ctrl\.ker_[ab]\\\[} [$inst getName]]} {
    continue
  }
  # 8 columns 12 um apart, 4 rows 7.56 um apart
  $inst setLocation [expr {$anchor_x + (($index % 8) - 4) * 12000}] \
    [expr {$anchor_y + (($index / 8) - 2) * 7560}]
  $inst setPlacementStatus FIRM
  lappend ::ker_anchored $inst
  incr index
}
puts [format "ker anchor: %d flops held at %.1f %.1f um (centroid of %d cells)" \
  $index [expr {$anchor_x / 1000.0}] [expr {$anchor_y / 1000.0}] $count]
if {$index != 32} {
  error "ker anchor: $index flops, expected 32"
}
