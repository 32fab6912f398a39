# ECO ON THE ROUTED DATABASE
# Mends what the extracted parasitics show on a routed level, with no new
# placement and no new tree: slew, capacitance and fanout, setup and hold,
# and, through the level's own ECO_TCL hook, whatever else it needs (the top
# levels its clock groups again). Every cell that was placed stays where it
# is; only new and resized cells move, and only the nets whose pins changed
# lose their wires and are routed again.
#
# Runs in the results folder of an ECO variant that flow/flow.mk has filled
# with a copy of the routed variant: reads 6_final.odb and the flow's
# extracted 6_final.spef there and writes 6_1_fill.odb and 6_1_fill.sdc, from
# which the stock final report and GDS steps go on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set eco_block [ord::get_db_block]
puts "eco: before, setup [format %.3f [sta::worst_slack_cmd max]] ns, hold [format %.3f [sta::worst_slack_cmd min]] ns"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $::env(REPORTS_DIR)/eco_before_electrical.rpt

# The connections of every net, with each pin's cell, master and place, so
# that the nets which an edit touched can be found afterwards
proc ::eco_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[join [$inst getLocation] ,]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend items [$bterm getName]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

remove_fillers
set eco_before [::eco_pins $eco_block]
set eco_locked {}
foreach inst [$eco_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend eco_locked [$inst getName]
  }
}

global_route -start_incremental
if {[env_var_exists_and_non_empty ECO_TCL]} {
  source $::env(ECO_TCL)
}
repair_design_helper
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach name $eco_locked {
  set inst [$eco_block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed keep no wire, so the router takes them again.
set eco_after [::eco_pins $eco_block]
set eco_rerouted 0
dict for {name items} $eco_after {
  if {[dict exists $eco_before $name] && [dict get $eco_before $name] eq $items} {
    continue
  }
  set net [$eco_block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr eco_rerouted
}
puts "eco: $eco_rerouted nets to route again"
global_route -end_incremental
check_placement -verbose

set eco_route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -drc_report_iter_step 5]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend eco_route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$eco_route_args
# Rerouted nets can break the antenna rule again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$eco_route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
