# The kit's fanout limit of 8 holds on clock nets too. Where the local trees
# span few sinks in a long strip, the tree builder drives up to 32 leaf
# buffers, or 16 registers, from one root buffer (first routed top: 70 clock
# nets over the limit). Each such net's loads are cut, in order along x, into
# groups of at most 8, and each group gets a buffer of its own at its centre,
# which the net's driver then drives. Nets are taken again until none is over
# the limit, so a root of more than 64 loads gets two levels. The balancing
# that follows takes up the added stage.
set fanout_block [ord::get_db_block]
set fanout_master [[ord::get_db] findMaster sg13g2_buf_16]
set fanout_limit 8
set ::fanout_count 0

proc ::fanout_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock network: every net from a clock port through buffers, inverters
# and clock gates, down to the register and macro clock pins
proc ::fanout_clock_nets {block} {
  set pending {}
  foreach port {clk ring_clk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set nets {}
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [$master getName]]} {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc ::fanout_split {block master net limit} {
  set driver [::fanout_driver $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  set count [llength $loads]
  set groups [expr {int(ceil($count / double($limit)))}]
  set size [expr {int(ceil($count / double($groups)))}]
  set loads [lsort -integer -index 0 $loads]
  for {set start 0} {$start < $count} {incr start $size} {
    set group [lrange $loads $start [expr {$start + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    while {[$block findInst "clock_fanout_$::fanout_count"] ne "NULL"
           || [$block findNet "clock_fanout_net_$::fanout_count"] ne "NULL"} {
      incr ::fanout_count
    }
    set inst [odb::dbInst_create $block $master "clock_fanout_$::fanout_count"]
    set output [odb::dbNet_create $block "clock_fanout_net_$::fanout_count"]
    incr ::fanout_count
    $output setSigType CLOCK
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $groups
}

set fanout_nets 0
set fanout_buffers 0
for {set round 0} {$round < 4} {incr round} {
  set split 0
  foreach net [::fanout_clock_nets $fanout_block] {
    set driver [::fanout_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $fanout_limit} {
      incr fanout_buffers [::fanout_split $fanout_block $fanout_master $net $fanout_limit]
      incr split
    }
  }
  incr fanout_nets $split
  if {$split == 0} {
    break
  }
}
puts "clock fanout: $fanout_nets clock nets over $fanout_limit loads split with $fanout_buffers buffers"
