# SRAM CLOCK WINDOW ON THE ROUTED TOP
# Sourced by flow/lmr_top/eco_round2.tcl, on the parasitics extracted from
# the first ECO round's result, with both corners loaded. Each SRAM's clock
# pins must come at most 0.2 ns before, and never after, the mean of the
# registers that the SRAM exchanges data with (Timing and power budgets,
# clock insertion and skew); flat timing judges it at every corner, with
# the late arrival of a rise from clk on both sides.
#
# The tree stage tunes each SRAM to 0.1 ns ahead of its registers on
# placement estimates (flow/lmr_part/sram_clock.tcl). On run
# relayout_1ad63da the routed and extracted event FIFO's second half then
# stood 0.009 ns early at the slow corner and 0.003 ns late at the fast one.
# Here each group of clock pins on one net whose offset lies outside
# -0.17 to -0.03 ns at either corner is hung again, from a net up to three
# levels up its branch, directly or behind a buffer of its own beside its
# pins or beside the net's driver, whichever brings the worse corner nearest
# 0.1 ns ahead. A move must better the worse corner, or nothing changes.
#
# A trial is judged on placement estimates of the nets that it changes
# (with the ECO's scaled wire capacitance), corrected by the difference
# between the extraction and the estimate of the group's own net as it
# stands, so that the estimate's error on that net does not count twice.
#
# SRAM_CLOCK_ECO_MEASURE_ONLY = 1 reports the offsets and changes nothing.

set sram_eco_corners {slow fast}
set sram_eco_guard {-0.17 -0.03}
set sram_eco_aim -0.1
set sram_eco_masters {"" sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set sram_eco_block [ord::get_db_block]
set sram_eco_row_height [[[lindex [$sram_eco_block getRows] 0] getSite] getHeight]
set sram_eco_measure_only [expr {[info exists ::env(SRAM_CLOCK_ECO_MEASURE_ONLY)] && $::env(SRAM_CLOCK_ECO_MEASURE_ONLY)}]

# Late arrival of a rise from clk at a pin, in ns, for one corner; "" where
# clk does not reach it.
proc ::sram_eco_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_corner clock]} {
      continue
    }
    if {$path_corner ne $corner || $clock ne "clk"} {
      continue
    }
    set time [expr {[$path arrival] - [[sta::find_clock clk] time rise]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return [expr {$latest eq "" ? "" : [sta::time_sta_ui $latest]}]
}

# {corner offset ...} of a group: its latest clock pin less the mean of its
# registers
proc ::sram_eco_offsets {sram iterms registers corners} {
  sta::worst_slack_cmd max
  set offsets {}
  foreach corner $corners {
    set times {}
    foreach pin $registers {
      set time [::sram_eco_arrival $pin $corner]
      if {$time eq ""} {
        error "sram clock eco: no clk arrival at [get_full_name $pin] at corner $corner"
      }
      lappend times $time
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set latest ""
    foreach iterm $iterms {
      set time [::sram_eco_arrival [get_pins [$sram getName]/[[$iterm getMTerm] getName]] $corner]
      if {$time eq ""} {
        error "sram clock eco: no clk arrival at [$sram getName]/[[$iterm getMTerm] getName] at corner $corner"
      }
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    dict set offsets $corner [expr {$latest - $mean}]
  }
  return $offsets
}

proc ::sram_eco_format {offsets} {
  set words {}
  dict for {corner offset} $offsets {
    lappend words [format "%s %+.4f" $corner $offset]
  }
  return [join $words ", "]
}

proc ::sram_eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc ::sram_eco_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr count
    }
  }
  return $count
}

proc ::sram_eco_estimate {nets} {
  foreach net $nets {
    if {$net ne "NULL"} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
}

# Hangs the group from net, directly or behind a new buffer; returns the
# buffer or NULL.
proc ::sram_eco_hang {block sram iterms net master row_height at} {
  if {$master eq ""} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    return NULL
  }
  set index 0
  while {[$block findInst "sram_clock_eco_buffer_$index"] ne "NULL" || [$block findNet "sram_clock_eco_net_$index"] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "sram_clock_eco_buffer_$index"]
  set out [odb::dbNet_create $block "sram_clock_eco_net_$index"]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  set pin [[lindex $iterms 0] getBBox]
  set mbox [$sram getBBox]
  if {$at eq "driver"} {
    lassign [[::sram_eco_driver $net] getLocation] x y
  } elseif {[$pin yMax] - [$mbox yMin] < [$mbox yMax] - [$pin yMin]} {
    set x [$pin xMin]
    set y [expr {[$mbox yMin] - 3 * $row_height}]
  } else {
    set x [$pin xMin]
    set y [expr {[$mbox yMax] + 2 * $row_height}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  return $inst
}

proc ::sram_eco_unhang {iterms net inst} {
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

# The worse corner's distance from the aim
proc ::sram_eco_cost {offsets aim} {
  set cost 0
  dict for {corner offset} $offsets {
    set cost [expr {max($cost, abs($offset - $aim))}]
  }
  return $cost
}

proc ::sram_eco_inside {offsets guard} {
  lassign $guard low high
  dict for {corner offset} $offsets {
    if {$offset < $low || $offset > $high} {
      return 0
    }
  }
  return 1
}

# Registers on clk, by name, as flat timing groups them
set sram_eco_registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [string map {\\ ""} [get_full_name $pin]]
  if {[string first u_sram $name] < 0} {
    lappend sram_eco_registers $name $pin
  }
}

set sram_eco_groups {}
foreach sram [$sram_eco_block getInsts] {
  if {![string match RM_IHPSG13* [[$sram getMaster] getName]]} {
    continue
  }
  set path [split [string map {\\ ""} [$sram getName]] .]
  set group {}
  for {set depth [expr {min(2, [llength $path] - 1)}]} {$depth > 0 && ![llength $group]} {incr depth -1} {
    set prefix [join [lrange $path 0 [expr {$depth - 1}]] .]
    foreach {name pin} $sram_eco_registers {
      if {[string first $prefix. $name] == 0} {
        lappend group $pin
      }
    }
  }
  if {![llength $group]} {
    error "sram clock eco: no registers on clk around [$sram getName]"
  }
  set by_net [dict create]
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      dict lappend by_net [$iterm getNet] $iterm
    }
  }
  dict for {net iterms} $by_net {
    lappend sram_eco_groups [list $sram $iterms $group]
  }
}

set sram_eco_moved 0
set sram_eco_estimating 0
if {![info exists ::sram_eco_spef]} {
  set ::sram_eco_spef [dict create]
  foreach corner $sram_eco_corners {
    dict set ::sram_eco_spef $corner $::env(RESULTS_DIR)/7_eco_$corner.spef
  }
}
foreach group $sram_eco_groups {
  lassign $group sram iterms registers
  set net [[lindex $iterms 0] getNet]
  set pins [join [lmap iterm $iterms { [$iterm getMTerm] getName }] ,]
  set offsets [::sram_eco_offsets $sram $iterms $registers $sram_eco_corners]
  puts "sram clock eco [$sram getName] $pins on [$net getName]: [::sram_eco_format $offsets]"
  if {$sram_eco_measure_only || [::sram_eco_inside $offsets $sram_eco_guard]} {
    continue
  }

  # The estimator is set up once, over every net, and the extraction is read
  # over its estimates again, as flow/common/eco.tcl does after this step.
  if {!$sram_eco_estimating} {
    estimate_parasitics -placement
    foreach corner $sram_eco_corners {
      read_spef -corner $corner [dict get $::sram_eco_spef $corner]
    }
    set sram_eco_estimating 1
  }

  # The estimate's error on the group's own net, per corner
  set driver [::sram_eco_driver $net]
  set upstream [expr {$driver eq "NULL" || [$driver findITerm A] eq "NULL" ? "NULL" : [[$driver findITerm A] getNet]}]
  ::sram_eco_estimate [list $net]
  set estimated [::sram_eco_offsets $sram $iterms $registers $sram_eco_corners]
  set correction [dict map {corner offset} $offsets { expr {$offset - [dict get $estimated $corner]} }]
  puts "sram clock eco: extracted less estimated [::sram_eco_format $correction]"

  set candidates [list $net]
  set candidate $net
  for {set level 0} {$level < 3} {incr level} {
    set up [::sram_eco_driver $candidate]
    if {$up eq "NULL" || [$up findITerm A] eq "NULL"} {
      break
    }
    set candidate [[$up findITerm A] getNet]
    lappend candidates $candidate
  }

  set best [list $net "" pins $offsets [::sram_eco_cost $offsets $sram_eco_aim]]
  foreach candidate $candidates {
    foreach master $sram_eco_masters {
      if {$master eq "" && $candidate eq $net} {
        continue
      }
      set added [expr {$master eq "" ? [llength $iterms] : 1}]
      if {$candidate ne $net && [::sram_eco_loads $candidate] + $added > 8} {
        continue
      }
      foreach at [expr {$master eq "" ? "pins" : "pins driver"}] {
        set inst [::sram_eco_hang $sram_eco_block $sram $iterms $candidate $master $sram_eco_row_height $at]
        set changed [list $net $candidate]
        if {$inst ne "NULL"} {
          lappend changed [[$inst findITerm X] getNet]
        }
        ::sram_eco_estimate $changed
        set trial [::sram_eco_offsets $sram $iterms $registers $sram_eco_corners]
        set trial [dict map {corner offset} $trial { expr {$offset + [dict get $correction $corner]} }]
        ::sram_eco_unhang $iterms $net $inst
        ::sram_eco_estimate [list $net $candidate]
        set cost [::sram_eco_cost $trial $sram_eco_aim]
        if {$cost < [lindex $best 4]} {
          set best [list $candidate $master $at $trial $cost]
        }
      }
    }
  }
  lassign $best candidate master at trial cost
  if {$candidate eq $net && $master eq ""} {
    puts "sram clock eco [$sram getName] $pins: no move betters [::sram_eco_format $offsets]"
    continue
  }
  set inst [::sram_eco_hang $sram_eco_block $sram $iterms $candidate $master $sram_eco_row_height $at]
  lappend ::eco_touched_nets [$net getName] [$candidate getName]
  if {$inst ne "NULL"} {
    lappend ::eco_touched_nets [[[$inst findITerm X] getNet] getName]
  }
  ::sram_eco_estimate [list $net $candidate]
  if {$inst ne "NULL"} {
    ::sram_eco_estimate [list [[$inst findITerm X] getNet]]
  }
  incr sram_eco_moved
  puts "sram clock eco [$sram getName] $pins: from [$net getName] to [$candidate getName][expr {$master eq "" ? "" : " behind $master at the $at"}], expected [::sram_eco_format $trial]"
}
puts "sram clock eco: $sram_eco_moved groups hung again"
