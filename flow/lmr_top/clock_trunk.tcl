# Each clock reaches the 8.2 mm strip through a trunk of its own: a binary
# tree along x whose every path from the port to one of its 16 taps holds the
# same buffers and the same length of wire, with a repeater at least every
# 520 um. The tree builder then grows a local tree under each tap and behind
# each clock gate. The stock builder, balancing one H-tree over the whole
# strip, left 1.6 ns between the top's registers.
#
# The partitions' clock pins hang from the trunk's second level, whose four
# nodes stand under the partitions' centre columns, through a short branch of
# their own. Its length sets the partition's registers, which the partition's
# own tree puts 0.4 ns (ring_clk) to 1.2 ns (clk) after its pin, level with
# the top's registers. After the tree flow/lmr_top/clock_balance.tcl adds
# the delay buffers that level the taps and the partition pins.
#
# At each tap the clock gates take the tap net itself, and the registers and
# SRAMs a net of their own, so that the two can be levelled apart. A port off the strip's centre first reaches the centre, so
# that both halves are alike.
#
# For each clock: tap delay, register delay and partition branch, in
# buffers of about 0.13 ns at the slow corner.
set trunk_clocks {clk {0 1 1} ring_clk {0 1 1}}
set trunk_block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_levels 4
# Along the strip between the top SRAMs' north edge (231 um) and the
# partitions (363 um)
set trunk_y [ord::microns_to_dbu 300.0]
set trunk_step [ord::microns_to_dbu 520.0]
set trunk_core [$trunk_block getCoreArea]
set trunk_width [expr {[$trunk_core xMax] - [$trunk_core xMin]}]
set trunk_centre [expr {([$trunk_core xMin] + [$trunk_core xMax]) / 2}]
set ::trunk_count 0

proc ::trunk_buffer {block master prefix x y input} {
  set inst [odb::dbInst_create $block $master "${prefix}_$::trunk_count"]
  set output [odb::dbNet_create $block "${prefix}_net_$::trunk_count"]
  incr ::trunk_count
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# Buffers along y from x0 to x1, the last one at x1
proc ::trunk_wire {block master prefix x0 x1 y step input} {
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / double($step))))}]
  set net $input
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {$x0 + ($x1 - $x0) * $k / $count}]
    set net [::trunk_buffer $block $master $prefix $x $y $net]
  }
  return $net
}

proc ::trunk_chain {block master prefix x y count input} {
  set net $input
  for {set k 0} {$k < $count} {incr k} {
    set net [::trunk_buffer $block $master $prefix $x $y $net]
  }
  return $net
}

proc ::trunk_prune {block prefix} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match ${prefix}_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set removed 1
      }
    }
  }
}

proc ::trunk_centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc ::trunk_nearest {taps x} {
  set best 0
  for {set k 1} {$k < [llength $taps]} {incr k} {
    if {abs([lindex $taps $k 0] - $x) < abs([lindex $taps $best 0] - $x)} {
      set best $k
    }
  }
  return $best
}

# CLOCK GATE CLONES
# A gate's registers may spread over several taps: the broadcast registers of
# one partition lie along its 2 mm of input pins, and their single gate and
# tree put 0.43 ns between them. Each tap that holds registers of a gate gets
# a copy of the gate of its own, with the same enable and test inputs, on the
# tap net and at the centre of its registers, which the copy then drives.
# The gate that the RTL made keeps the tap with the most registers.
set ::trunk_clones 0
proc ::trunk_gate {block gate clock_iterm taps} {
  set gated [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  if {$gated ne "NULL"} {
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} {
        dict lappend groups [::trunk_nearest $taps [::trunk_centre_x [$load getInst]]] $load
      }
    }
  }
  if {[dict size $groups] == 0} {
    $clock_iterm connect [lindex $taps [::trunk_nearest $taps [::trunk_centre_x $gate]] 1]
    return
  }
  set order [lsort -decreasing -integer -index 1 [lmap {tap loads} $groups {list $tap [llength $loads]}]]
  set first 1
  foreach entry $order {
    set tap [lindex $entry 0]
    set loads [dict get $groups $tap]
    set x 0
    set y 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    if {$first} {
      $clock_iterm connect [lindex $taps $tap 1]
      $gate setLocation $x $y
      set first 0
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_tap_$::trunk_clones"]
    set net [odb::dbNet_create $block "[$gated getName]_tap_$::trunk_clones"]
    incr ::trunk_clones
    $net setSigType CLOCK
    foreach pin {GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm CLK] connect [lindex $taps $tap 1]
    [$clone findITerm GCLK] connect $net
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
  }
}

set trunk_clock_nets {}
dict for {port delays} $trunk_clocks {
  lassign $delays tap_delay register_delay branch_length
  set port_net [[$trunk_block findBTerm $port] getNet]
  set prefix "${port}_trunk"

  # SINKS
  set sinks {}
  set partition_pins {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "lmr_part"} {
      lappend partition_pins $iterm
    } else {
      lappend sinks $iterm
    }
    $iterm disconnect
  }

  # TRUNK
  set bterm_box [[lindex [[$trunk_block findBTerm $port] getBPins] 0] getBBox]
  set port_x [expr {([$bterm_box xMin] + [$bterm_box xMax]) / 2}]
  set root [::trunk_buffer $trunk_block $trunk_master $prefix $port_x $trunk_y $port_net]
  if {abs($port_x - $trunk_centre) > $trunk_step / 4} {
    set root [::trunk_wire $trunk_block $trunk_master $prefix $port_x $trunk_centre $trunk_y $trunk_step $root]
  }
  set nodes [list [list $trunk_centre $root]]
  set taps {}
  set branches {}
  for {set level 0} {$level < $trunk_levels} {incr level} {
    set span [expr {$trunk_width / (1 << ($level + 2))}]
    set next {}
    foreach node $nodes {
      lassign $node x net
      foreach side {-1 1} {
        set child_x [expr {$x + $side * $span}]
        lappend next [list $child_x [::trunk_wire $trunk_block $trunk_master $prefix $x $child_x $trunk_y $trunk_step $net]]
      }
    }
    set nodes $next
    if {$level == 1} {
      set branches $nodes
    }
  }
  foreach node $nodes {
    lassign $node x net
    lappend taps [list $x [::trunk_chain $trunk_block $trunk_master $prefix $x $trunk_y $tap_delay $net]]
  }

  # PARTITION BRANCHES
  foreach iterm $partition_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    foreach node $branches {
      if {![llength $best] || abs([lindex $node 0] - $pin_x) < abs([lindex $best 0] - $pin_x)} {
        set best $node
      }
    }
    set net [::trunk_chain $trunk_block $trunk_master $prefix [lindex $best 0] $trunk_y $branch_length [lindex $best 1]]
    $iterm connect $net
  }

  # TAPS
  # Every other sink joins the tap nearest it along the strip.
  set tap_names {}
  set register_nets {}
  foreach tap $taps {
    lassign $tap x net
    lappend tap_names [$net getName]
    lappend register_nets [::trunk_chain $trunk_block $trunk_master $prefix $x $trunk_y $register_delay $net]
  }
  set register_names [lmap net $register_nets {$net getName}]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      ::trunk_gate $trunk_block $inst $iterm $taps
    } else {
      $iterm connect [lindex $register_nets [::trunk_nearest $taps [::trunk_centre_x $inst]]]
    }
  }
  ::trunk_prune $trunk_block $prefix
  set loaded 0
  foreach name [concat $tap_names $register_names] {
    set net [$trunk_block findNet $name]
    if {$net ne "NULL"} {
      lappend trunk_clock_nets $name
      incr loaded
    }
  }
  puts [format "clock trunk %s: %d sinks on %d tap nets, %d partition pins, delays of %d and %d buffers, branch of %d, %d clock gate copies so far" \
    $port [llength $sinks] $loaded [llength $partition_pins] $tap_delay $register_delay $branch_length $::trunk_clones]
}

# GATED NETS
# The tree builder grows trees only on the nets it is given, so every clock
# gate's output is listed with the taps. The names go as one plain string,
# since the builder splits the list at spaces and a Tcl list would brace the
# escaped names.
foreach inst [$trunk_block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend trunk_clock_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -clk_nets [join [lsort -unique $trunk_clock_nets] " "]]
puts "clock trunk: the tree builder takes [llength $trunk_clock_nets] nets"
