# ECO ON THE ROUTED DATABASE
# Mends what the extracted parasitics show on a routed level, with no new
# placement and no new tree: slew, capacitance and fanout, setup and hold,
# and, through an optional ECO_TCL hook, whatever else a level needs. Every
# cell that was placed stays where it
# is; only new and resized cells move, and only the nets whose pins changed
# lose their wires and are routed again.
#
# Runs in the results folder of an ECO variant that flow/flow.mk has filled
# with a copy of the routed variant: reads 6_final.odb and the parasitics
# that flow/common/eco_parasitics.tcl extracted from it for each corner, and
# writes 6_1_fill.odb and 6_1_fill.sdc, from which the stock final report
# and GDS steps go on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
# The repair judges the nets that it changes on estimates, not on the
# extraction. Without estimates it takes wire load models, which carry no
# wire here: the first round's repair read its result as +0.047 ns, and
# sign-off read -0.119 ns (runs/lmr_top_close_eco2.rst). With ECO_WIRE_SCALE,
# a list of corner and factor such as "slow 1.2 fast 0.94", the platform's
# layer capacitances are scaled by that factor for that corner, and once the
# level's own step has run, the nets that the repair changes are estimated
# from placement with them. Every other net keeps its extracted parasitics.
if {[env_var_exists_and_non_empty ECO_WIRE_SCALE]} {
  set eco_rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set eco_rc_lines [split [read $eco_rc_file] "\n"]
  close $eco_rc_file
  foreach {corner scale} $::env(ECO_WIRE_SCALE) {
    set eco_scaled 0
    foreach line $eco_rc_lines {
      if {[regexp {^\s*(set_(?:layer|wire)_rc\s.*-capacitance\s+)(\S+)(.*)$} $line -> head cap tail]} {
        eval "$head[expr {$cap * $scale}]$tail -corner $corner"
        incr eco_scaled
      }
    }
    if {$eco_scaled == 0} {
      error "eco: no capacitance found in $::env(PLATFORM_DIR)/setRC.tcl"
    }
    puts "eco: $eco_scaled wire capacitances scaled by $scale at corner $corner"
  }
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_eco_$corner.spef
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set eco_block [ord::get_db_block]
puts "eco: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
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
set eco_locked [dict create]
foreach inst [$eco_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set eco_locked [$inst getName] [[$inst getMaster] getName]
  }
}

global_route -start_incremental
# The level's own step may list in ::eco_touched_nets the nets whose
# extracted parasitics its edits made stale.
set ::eco_touched_nets {}
if {[env_var_exists_and_non_empty ECO_TCL]} {
  source $::env(ECO_TCL)
}
# Every net is estimated once, which sets the repair's estimates up, and
# the extraction is then read over the estimates again; the nets that the
# level's step made stale take their estimates once more.
if {[env_var_exists_and_non_empty ECO_WIRE_SCALE]} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/7_eco_$corner.spef
  }
  foreach name [lsort -unique $::eco_touched_nets] {
    est::estimate_parasitic_net [get_nets $name]
  }
  puts "eco: [llength [lsort -unique $::eco_touched_nets]] nets estimated again after the level's step"
  puts "eco: after the level's step"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
repair_design_helper
repair_timing_helper
# A resized cell may have grown into its neighbours, so it moves too.
set eco_resized 0
dict for {name master} $eco_locked {
  set inst [$eco_block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
    incr eco_resized
  }
}
puts "eco: $eco_resized resized cells free to move"
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
dict for {name master} $eco_locked {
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
puts "eco: before routing, on the repair's own estimates for the nets it changed"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# ECO_STOP_BEFORE_ROUTE = 1 ends the round here and writes nothing, to judge
# the repair before the hour of routing.
if {[env_var_exists_and_non_empty ECO_STOP_BEFORE_ROUTE] && $::env(ECO_STOP_BEFORE_ROUTE)} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  puts "eco: stopped before routing"
  exit 0
}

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
puts "eco: after, on the repair's own estimates for the nets it changed"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
