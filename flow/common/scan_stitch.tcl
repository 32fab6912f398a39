set block [ord::get_db_block]
set db [ord::get_db]
# A level stitches its own chains onto the first SCAN_CHAINS scan ports, or
# onto all of them. The top's other ports carry the partitions' chains.
if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_count $::env(SCAN_CHAINS)
} else {
  set chain_count 0
  while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
  }
}
set band_um 60.0

proc ::scan_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc ::scan_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc ::scan_place_near {inst anchor} {
  set box [$anchor getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# CLOCK DOMAINS
# A flop belongs to the port clock that reaches it directly or through one
# clock gate.
set clock_nets {}
foreach port {clk ring_clk} {
  dict set clock_nets [[$block findBTerm $port] getNet] $port
}
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_nets $net]} {
    set net [[[::scan_driver_inst $net] findITerm CLK] getNet]
  }
  dict set domain $inst [dict get $clock_nets $net]
  lappend flops $inst
}

# SYNCHRONIZER PAIRS
# A first stage is stitched right in front of its own second stage, so that
# its output still feeds one flop only and no chain ends on it.
set second_of [dict create]
foreach inst $flops {
  if {![string match *first_stage* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [$load findITerm SCD] ne "NULL"} {
      dict set second_of $inst $load
    }
  }
}
set leading [dict create]
dict for {first second} $second_of {
  dict lappend leading $second $first
}

# UNITS IN SERPENTINE ORDER
# Bands of 60 um run west to east and back from the north edge down, so the
# last chain ends near the south edge, where the ring station and pins are.
set core_top [[$block getCoreArea] yMax]
set band [expr {round($band_um * [$block getDbUnitsPerMicron])}]
set units {clk {} ring_clk {}}
foreach inst $flops {
  if {[dict exists $second_of $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $leading $inst]} {
    set members [concat [dict get $leading $inst] $members]
  }
  set box [$inst getBBox]
  set row [expr {($core_top - [$box yMin]) / $band}]
  set x [expr {$row % 2 ? -[$box xMin] : [$box xMin]}]
  dict lappend units [dict get $domain $inst] [list $row $x $members]
}
foreach port {clk ring_clk} {
  dict set units $port [lsort -integer -index 1 [dict get $units $port]]
  dict set units $port [lsort -integer -index 0 [dict get $units $port]]
}

# CHAIN CONTENTS
# Every chain holds the same number of flops to within one. The ring_clk flops
# open the last chain and hand over to its clk flops through a single lockup
# latch, so every chain ends on a clk flop as scan_out is timed on clk.
set total [llength $flops]
set ring_members {}
foreach unit [dict get $units ring_clk] {
  lappend ring_members {*}[lindex $unit 2]
}
set chains {}
set clk_units [dict get $units clk]
for {set i 0} {$i < $chain_count} {incr i} {
  set target [expr {($total * ($i + 1)) / $chain_count - ($total * $i) / $chain_count}]
  if {$i == $chain_count - 1} {
    set target [expr {$target - [llength $ring_members]}]
  }
  set members {}
  while {[llength $members] < $target && [llength $clk_units]} {
    set clk_units [lassign $clk_units unit]
    lappend members {*}[lindex $unit 2]
  }
  if {$i == $chain_count - 1} {
    foreach unit $clk_units {
      lappend members {*}[lindex $unit 2]
    }
  }
  lappend chains $members
}

# SCAN ENABLE
set enable_net [::scan_output_net [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]]
foreach inst $flops {
  [$inst findITerm SCE] connect $enable_net
}

# STITCHING
set buffer [$db findMaster sg13g2_buf_1]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set i 0} {$i < $chain_count} {incr i} {
  set members [lindex $chains $i]
  set segments [list "clk [llength $members]"]
  set lead {}
  if {$i == $chain_count - 1 && [llength $ring_members]} {
    set lead $ring_members
    set segments [list "ring_clk [llength $ring_members]" "lockup latch" "clk [llength $members]"]
  }

  set in_net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set in_buffer [odb::dbInst_create $block $buffer scan_in_buffer_$i]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_chain_${i}_head]
  [$in_buffer findITerm X] connect $previous
  ::scan_place_near $in_buffer [lindex [concat $lead $members] 0]

  foreach inst $lead {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The latch is transparent while ring_clk is low, so the clk flop after it
  # takes the ring flop's value half a shift cycle later whatever the two
  # trees' insertion.
  if {[llength $lead]} {
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$i]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie_$i]
    set tie_net [odb::dbNet_create $block scan_lockup_reset_n_$i]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm GATE_N] connect [[$block findBTerm ring_clk] getNet]
    [$latch findITerm D] connect $previous
    set previous [odb::dbNet_create $block scan_lockup_q_$i]
    [$latch findITerm Q] connect $previous
    ::scan_place_near $latch [lindex $lead end]
    ::scan_place_near $tie [lindex $lead end]
  }

  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set members [concat $lead $members]

  # The RTL ties the chain end low. Its tie cell goes, and a port buffer
  # takes the last flop's output instead.
  set out_net [[$block findBTerm "scan_out\[$i\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  set out_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$i]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net
  ::scan_place_near $out_buffer [lindex $members end]

  puts $report "chain $i: [llength $members] flops ([join $segments {, }]), scan_in\[$i\] [[lindex $members 0] getName] ... [[lindex $members end] getName] scan_out\[$i\]"
  puts "scan chain $i: [llength $members] flops ([join $segments {, }])"
}
close $report
