# The local trees under the trunk's taps come out with different depths,
# which left 0.5 ns between taps. Each group of registers, and each partition
# clock pin, is delayed by buffers at its head until it meets the latest
# group. A group is a clock gate's registers, delayed at the gate's clock pin,
# or the ungated registers under one trunk net, delayed at that net. (Groups
# of whole taps, gates and all, left 0.55 ns between gates on the first
# routed top.) A partition pin aims at the
# registers less the insertion inside the partition, which its view gives as
# the midpoint of its shortest and longest clock tree path. The SRAM clock
# pins get the same treatment, since flow/lmr_part/sram_clock.tcl can only
# move a pin earlier.
set balance_block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::balance_count 0

# The next free name, since the script runs twice on one database
proc ::balance_next {block} {
  while {[$block findInst "clock_balance_$::balance_count"] ne "NULL"
         || [$block findNet "clock_balance_net_$::balance_count"] ne "NULL"} {
    incr ::balance_count
  }
  return $::balance_count
}

proc ::balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The trunk net above a clock pin, through the local tree and clock gates
proc ::balance_trunk_net {net port} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[string match ${port}_trunk_net_* [$net getName]]} {
      return $net
    }
    set driver [::balance_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# The group that a register clock pin is levelled with: the first clock gate
# above it, whose clock pin can be delayed alone, or else the trunk net that
# its local tree hangs from
proc ::balance_group {net port} {
  set gate ""
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[string match ${port}_trunk_net_* [$net getName]]} {
      return [expr {$gate eq "" ? [list net [$net getName]] : [list gate $gate]}]
    }
    set driver [::balance_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {$gate eq "" && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set gate [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Buffers ahead of every load of a net but the trunk's own buffers, since a
# tap's register net hangs from the tap net and is balanced on its own
proc ::balance_delay {block master net count} {
  set driver [::balance_driver $net]
  lassign [[$driver getInst] getLocation] x y
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && ![regexp {^(ring_)?clk_trunk_[0-9]+$} [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  set head $net
  for {set k 0} {$k < $count} {incr k} {
    ::balance_next $block
    set inst [odb::dbInst_create $block $master "clock_balance_$::balance_count"]
    set output [odb::dbNet_create $block "clock_balance_net_$::balance_count"]
    incr ::balance_count
    $output setSigType CLOCK
    [$inst findITerm A] connect $head
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set head $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $head
  }
}

# Midpoint of the partition view's clock tree paths for one clock pin
proc ::balance_view_insertion {lib pin} {
  set text [read [set handle [open $lib]]]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    utl::error FLW 941 "No pin $pin in $lib."
  }
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first $type $text $start]
    regexp -start $at {values\("([0-9.]+)"\)} $text -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Pins with their arrival, grouped by net
proc ::balance_pin_chain {block master iterms count} {
  set net [[lindex $iterms 0] getNet]
  set driver [::balance_driver $net]
  lassign [[$driver getInst] getLocation] x y
  set head $net
  for {set k 0} {$k < $count} {incr k} {
    ::balance_next $block
    set inst [odb::dbInst_create $block $master "clock_balance_$::balance_count"]
    set output [odb::dbNet_create $block "clock_balance_net_$::balance_count"]
    incr ::balance_count
    $output setSigType CLOCK
    [$inst findITerm A] connect $head
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set head $output
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $head
  }
}

# The target is the latest group's mean, or a partition's pin plus its
# inside, taken once; each pass then adds whole buffers short of it, with a
# smaller estimate of a buffer's delay each time, so that no group passes
# the target. The SRAMs aim 0.1 ns ahead of it.
set balance_lib [lsearch -inline $::env(ADDITIONAL_SLOW_LIBS) *lmr_part_slow.lib]
foreach port {clk ring_clk} {
  set inside [::balance_view_insertion $balance_lib $port]
  set target ""
  foreach {pass step} {0 0.16 1 0.14 2 0.12 3 0.10} {
    if {![info exists ::balance_extracted]} {
      estimate_parasitics -placement
    }

    # GROUPS
    set groups [dict create]
    foreach pin [all_registers -clock $port -clock_pins] {
      set name [get_full_name $pin]
      if {[string match u_part* $name]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      if {[string match RM_IHPSG13* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set group [::balance_group [$iterm getNet] $port]
      if {![llength $group]} {
        continue
      }
      dict lappend groups $group [get_property $pin arrival_max_rise]
    }
    dict for {net arrivals} $groups {
      dict set groups $net [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }

    # PARTITION PINS
    set partitions [dict create]
    foreach pin [get_pins u_part*/$port] {
      dict set partitions [get_full_name $pin] [get_property $pin arrival_max_rise]
    }

    # SRAM CLOCK PINS
    set srams [dict create]
    foreach inst [$balance_block getInsts] {
      if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[::balance_trunk_net [$iterm getNet] $port] eq "NULL"} {
          continue
        }
        set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        set key "[$inst getName] [[$iterm getNet] getName]"
        dict lappend srams $key [list $iterm $arrival]
      }
    }

    if {$target eq ""} {
      set target 0.0
      dict for {net mean} $groups {
        set target [expr {max($target, $mean)}]
      }
      dict for {pin arrival} $partitions {
        set target [expr {max($target, $arrival + $inside)}]
      }
    }

    # DELAYS
    set added 0
    dict for {group mean} $groups {
      set count [expr {int(floor(($target - $mean) / $step))}]
      if {$count <= 0} {
        continue
      }
      lassign $group kind name
      if {$kind eq "gate"} {
        ::balance_pin_chain $balance_block $balance_master [list [[$balance_block findInst $name] findITerm CLK]] $count
      } else {
        ::balance_delay $balance_block $balance_master [$balance_block findNet $name] $count
      }
      incr added $count
    }
    dict for {pin arrival} $partitions {
      set count [expr {int(floor(($target - $inside - $arrival) / $step))}]
      if {$count > 0} {
        ::balance_pin_chain $balance_block $balance_master [list [$balance_block findITerm $pin]] $count
        incr added $count
      }
    }
    dict for {key pins} $srams {
      set latest [tcl::mathfunc::max {*}[lmap item $pins {lindex $item 1}]]
      set count [expr {int(floor(($target - 0.1 - $latest) / $step))}]
      if {$count > 0} {
        ::balance_pin_chain $balance_block $balance_master [lmap item $pins {lindex $item 0}] $count
        incr added $count
      }
    }
    set spread [expr {[dict size $groups] ? [tcl::mathfunc::max {*}[dict values $groups]] - [tcl::mathfunc::min {*}[dict values $groups]] : 0.0}]
    puts [format "clock balance %s pass %d: %d groups within %.3f ns, target %.3f ns, partition insertion %.3f ns, %d buffers added" \
      $port $pass [dict size $groups] $spread $target $inside $added]
  }
}
if {![info exists ::balance_extracted]} {
  estimate_parasitics -placement
}
