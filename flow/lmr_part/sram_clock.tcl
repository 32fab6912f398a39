# Each bank's clock pins must arrive no later than the registers of its own
# pipeline and at most 0.2 ns before the mean of every register. A bank that
# comes out late or too early is moved to the tree net whose arrival lands
# nearest the middle of that window. The window keeps 0.08 ns from the early
# edge, because extraction of the routed partition put two banks 0.22 and
# 0.23 ns ahead of that mean after this estimate had passed them.
set sram_early_limit -0.12
set sram_late_margin -0.03
set block [ord::get_db_block]

# Arrivals here are estimated with the platform's correlated clock wire
# rather than the Metal4 wire that the tree is built with. On the routed
# partition of run make_signoff_f64b942 the platform's estimate came within
# 0.037 ns of each bank's extracted offset, and the Metal4 one within 0.089.
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
estimate_parasitics -placement

proc ::sram_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc ::sram_net_driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc ::sram_net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr count
    }
  }
  return $count
}

proc ::sram_pins_arrival {sram iterms} {
  set latest -1e9
  foreach iterm $iterms {
    set arrival [get_property [get_pins [$sram getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {$arrival ne "INF" && $arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc ::sram_move {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
}

# Mean arrival at every register
set all_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match *u_sram* [get_full_name $pin]]} {
    lappend all_arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
puts [format "sram clock: mean register arrival %.3f ns" $register_mean]

# Window of each bank against the mean of its own pipeline's registers
set groups {}
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13* [[$sram getMaster] getName]]} {
    continue
  }
  # The bank's pipeline, or at the top the FIFO or table around a wrapper
  # that holds no registers of its own
  set path [split [string map {\\ ""} [$sram getName]] .]
  set arrivals {}
  for {set depth 2} {$depth > 0 && ![llength $arrivals]} {incr depth -1} {
    set prefix [join [lrange $path 0 [expr {$depth - 1}]] .]
    foreach pin [all_registers -clock clk -clock_pins] {
      set name [get_full_name $pin]
      if {[string first $prefix. $name] == 0 && ![string match *u_sram* $name]} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 931 "No registers found around [$sram getName]."
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [expr {$register_mean + $sram_early_limit - $mean}]
  set high [expr {min($sram_late_margin, $register_mean + $sram_late_margin - $mean)}]
  if {$low > $high} {
    set low $high
  }
  set aim [expr {($low + $high) / 2.0}]

  # Clock pins grouped by the tree net that reaches them
  set by_net [dict create]
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      dict lappend by_net [$iterm getNet] $iterm
    }
  }
  dict for {net iterms} $by_net {
    lappend groups [list $sram $mean $iterms $low $high $aim]
  }
}

# Each group outside its window is tried on the nets up its branch of the
# tree, with the arrival measured after each move, until one lands ahead of
# the window, and keeps the one nearest its aim.
# Two passes, because groups that share a net move each other.
for {set pass 0} {$pass < 2} {incr pass} {
  foreach group $groups {
    lassign $group sram mean iterms low high aim
    set net [[lindex $iterms 0] getNet]
    set offset [expr {[::sram_pins_arrival $sram $iterms] - $mean}]
    if {$offset >= $low && $offset <= $high} {
      continue
    }
    set best $net
    set best_offset $offset
    set candidate $net
    while {1} {
      set driver [::sram_net_driver $candidate]
      if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
        break
      }
      set candidate [[$driver findITerm A] getNet]
      if {[::sram_net_loads $candidate] + [llength $iterms] > 8} {
        continue
      }
      ::sram_move $iterms $candidate
      set trial [expr {[::sram_pins_arrival $sram $iterms] - $mean}]
      if {abs($trial - $aim) < abs($best_offset - $aim)} {
        set best $candidate
        set best_offset $trial
      }
      if {$trial < $low} {
        break
      }
    }
    ::sram_move $iterms $best
    puts [format "sram clock %s: %+.3f ns on %s, now %+.3f ns on %s against its registers (window %+.3f to %+.3f)" \
      [$sram getName] $offset [$net getName] $best_offset [$best getName] $low $high]
  }
}

# FINE TUNING
# The moves above land on whole tree levels, and they left one bank 2 ps
# late and another 7 ps from the early edge once routed and extracted (flat
# timing on run make_signoff_f64b942). Each group is therefore brought to
# 0.1 ns ahead of its registers, the window's middle, within 0.02 ns: it may
# hang from a net up to three levels up its branch, directly or behind a
# buffer of its own beside its pins or beside the net's driver, whichever
# lands nearest.
set sram_aim -0.1
set sram_tolerance 0.02
set sram_masters {"" sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set ::sram_buffer_count 0
set sram_row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc ::sram_hang {block sram iterms net master row_height {at pins}} {
  if {$master eq ""} {
    ::sram_move $iterms $net
    return NULL
  }
  while {[$block findInst "sram_clock_buffer_$::sram_buffer_count"] ne "NULL"} {
    incr ::sram_buffer_count
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "sram_clock_buffer_$::sram_buffer_count"]
  set out [odb::dbNet_create $block "sram_clock_net_$::sram_buffer_count"]
  incr ::sram_buffer_count
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  set pin [[lindex $iterms 0] getBBox]
  set mbox [$sram getBBox]
  if {$at eq "driver"} {
    lassign [[::sram_net_driver $net] getLocation] x y
  } elseif {[$pin yMax] - [$mbox yMin] < [$mbox yMax] - [$pin yMin]} {
    set x [$pin xMin]
    set y [expr {[$mbox yMin] - 2 * $row_height}]
  } else {
    set x [$pin xMin]
    set y [expr {[$mbox yMax] + $row_height}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  ::sram_move $iterms $out
  return $inst
}

proc ::sram_unhang {iterms net inst} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  if {$inst ne "NULL"} {
    set out [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
}

for {set pass 0} {$pass < 2} {incr pass} {
  foreach group $groups {
    lassign $group sram mean iterms
    set net [[lindex $iterms 0] getNet]
    set driver [::sram_net_driver $net]
    if {$driver ne "NULL" && [string match sram_clock_buffer_* [$driver getName]]} {
      set base [[$driver findITerm A] getNet]
      ::sram_unhang $iterms $base $driver
      set net $base
      estimate_parasitics -placement
    }
    set offset [expr {[::sram_pins_arrival $sram $iterms] - $mean}]
    if {abs($offset - $sram_aim) <= $sram_tolerance} {
      continue
    }

    set candidates [list $net]
    set candidate $net
    for {set level 0} {$level < 3} {incr level} {
      set up [::sram_net_driver $candidate]
      if {$up eq "NULL" || [$up findITerm A] eq "NULL"} {
        break
      }
      set candidate [[$up findITerm A] getNet]
      lappend candidates $candidate
    }

    set best [list $net "" pins $offset]
    foreach candidate $candidates {
      foreach master $sram_masters {
        set added [expr {$master eq "" ? [llength $iterms] : 1}]
        if {$candidate ne $net && [::sram_net_loads $candidate] + $added > 8} {
          continue
        }
        foreach at [expr {$master eq "" ? "pins" : "pins driver"}] {
          set inst [::sram_hang $block $sram $iterms $candidate $master $sram_row_height $at]
          set trial [expr {[::sram_pins_arrival $sram $iterms] - $mean}]
          ::sram_unhang $iterms $net $inst
          if {abs($trial - $sram_aim) < abs([lindex $best 3] - $sram_aim)} {
            set best [list $candidate $master $at $trial]
          }
        }
      }
    }
    lassign $best candidate master at trial
    ::sram_hang $block $sram $iterms $candidate $master $sram_row_height $at
    puts [format "sram clock %s: %+.3f ns on %s, tuned to %+.3f ns on %s%s" [$sram getName] $offset [$net getName] \
      $trial [$candidate getName] [expr {$master eq "" ? "" : " behind $master at the $at"}]]
  }
}
estimate_parasitics -placement

# Tree buffers left without loads go
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
      continue
    }
    set out [::sram_net_driver_output $inst]
    if {$out ne "NULL" && [::sram_net_loads $out] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      set removed 1
    }
  }
}
estimate_parasitics -placement
foreach group $groups {
  lassign $group sram mean iterms
  set arrival [::sram_pins_arrival $sram $iterms]
  puts [format "sram clock %s on %s: %+.3f ns against its registers, %+.3f ns against every register" [$sram getName] \
    [[[lindex $iterms 0] getNet] getName] [expr {$arrival - $mean}] [expr {$arrival - $register_mean}]]
}

set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
