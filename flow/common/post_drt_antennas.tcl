# One more antenna round after the stock rounds that follow detailed routing,
# to a margin of DRT_ANTENNA_MARGIN percent. The stock rounds repair to the
# exact ratio, and the kit's deck reads a wire a little longer than the
# router does: a gate that the router read at 199.46 against 200 read 200.1
# in the deck (partition, strict antenna check).
if {[info exists ::env(DRT_ANTENNA_MARGIN)] && $::env(DRT_ANTENNA_MARGIN) ne ""} {
  if {[repair_antennas -ratio_margin $::env(DRT_ANTENNA_MARGIN)]} {
    detailed_route {*}$::all_args
  }
}
