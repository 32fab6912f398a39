# One more antenna round after the stock rounds that follow detailed routing,
# to a margin of DRT_ANTENNA_MARGIN percent. The stock rounds repair to the
# exact ratio, and the kit's deck reads a wire a little longer than the
# router does: a gate that the router read at 199.46 against 200 read 200.1
# in the deck (partition, strict antenna check). The flow sets this hook only
# with the margin given, so a margin lost on the way is an error.
if {![info exists ::env(DRT_ANTENNA_MARGIN)] || $::env(DRT_ANTENNA_MARGIN) eq ""} {
  utl::error FLW 931 "post_drt_antennas.tcl: DRT_ANTENNA_MARGIN is not set."
}
puts "post_drt_antennas: one more round at a margin of $::env(DRT_ANTENNA_MARGIN)%"
if {[repair_antennas -ratio_margin $::env(DRT_ANTENNA_MARGIN)]} {
  detailed_route {*}$::all_args
}
