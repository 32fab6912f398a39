# Frees the registers that ker_anchor.tcl held during global placement, then
# runs the top's own post-placement step (scan stitching).
foreach inst $::ker_anchored {
  $inst setPlacementStatus PLACED
}
puts "ker anchor: [llength $::ker_anchored] flops released"
source flow/common/scan_stitch.tcl
