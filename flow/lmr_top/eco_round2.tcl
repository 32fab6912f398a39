# The top's own step in the second round of the routed-database ECO
# (flow/common/eco.tcl, flow/flow.mk), on parasitics extracted from the first
# round's result. It mends what the first round left and the repair does not
# reach.
set eco_block [ord::get_db_block]
set ::eco_round2_moved {}

# Output ports' drivers on the extracted parasitics. The repair leaves a net
# that reaches a port alone, and scan_out[8] runs 4.7 mm from the last flop
# of its chain to its port: its buffer drove 1398 fF against the 1200 fF of
# sg13g2_buf_4 (run lmr_top_close_eco). Such a buffer takes the smallest size
# that keeps a quarter of its limit (the slow Liberty's max_capacitance).
set ports_limits {1 0.3 2 0.6 4 1.2 8 2.4 16 4.8}
set ports_sized 0
foreach bterm [$eco_block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> size]} {
      continue
    }
    sta::redirect_string_begin
    report_net -corner slow -digits 4 [$net getName]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s*([0-9.]+)} $text -> cap]} {
      error "eco: no capacitance for net [$net getName]"
    }
    if {$cap <= 0.75 * [dict get $ports_limits $size]} {
      continue
    }
    set new ""
    foreach {bigger limit} $ports_limits {
      if {$bigger > $size && $cap <= 0.75 * $limit} {
        set new $bigger
        break
      }
    }
    if {$new eq ""} {
      error "eco: no buffer drives [$net getName] at $cap pF"
    }
    replace_cell [$inst getName] sg13g2_buf_$new
    lappend ::eco_touched_nets [$net getName]
    puts "eco: [$inst getName] from sg13g2_buf_$size to sg13g2_buf_$new for $cap pF on [$net getName]"
    incr ports_sized
  }
}
puts "eco: $ports_sized port drivers sized up"

# Macro inputs over their slew limit on the extracted parasitics. The repair
# leaves a hold delay cell that drives a long wire into an SRAM data pin:
# hold25076 stood 242 um from the FIFO's B_DIN[0], which read 0.602 ns
# against 0.595 ns (run lmr_top_close_eco). A driver with that one load moves
# next to the pin, one row outside the macro's pin edge, and the placer sets
# it on the nearest free site.
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set slews_text [sta::redirect_string_end]
set slews_moved 0
set slews_done {}
foreach line [split $slews_text "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> iname mname]} {
    continue
  }
  set macro [$eco_block findInst $iname]
  if {$macro eq "NULL" || ![[$macro getMaster] isBlock]} {
    continue
  }
  set pin [$macro findITerm $mname]
  set net [$pin getNet]
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[lsearch -exact $slews_done [$driver getName]] >= 0} {
    continue
  }
  lappend slews_done [$driver getName]
  set pbox [$pin getBBox]
  set mbox [$macro getBBox]
  set row_h [[[lindex [$eco_block getRows] 0] getSite] getHeight]
  set x [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
  if {[$pbox yMax] >= [$mbox yMax]} {
    set y [expr {[$mbox yMax] + 2 * $row_h}]
  } else {
    set y [expr {[$mbox yMin] - 3 * $row_h}]
  }
  $driver setPlacementStatus PLACED
  $driver setLocation $x $y
  lappend ::eco_round2_moved $driver
  puts "eco: [$driver getName] moved next to $iname/$mname"
  incr slews_moved
}
puts "eco: $slews_moved macro pin drivers moved"

# SRAM inputs near their slew limit on the extracted parasitics. The SRAMs'
# data, address and enable pins allow 0.5952 ns (their BIST enable 1 ns), and
# a pin at 0.548 ns in the first round came out at 0.612 ns once a cell of
# its cone had moved: the table's A_BIST_MEN, behind a sg13g2_nand2_1 whose
# input came 916 um from a sg13g2_buf_1 at 1.24 ns of slew (sign-off runs
# lmr_top_close_eco and lmr_top_close_eco2b). The repair did not mend it, as
# the slew starts upstream of the pin's own net. Every SRAM input above
# 0.5 ns therefore has its driver sized up one step within its footprint,
# and each buffer that drives one of that driver's inputs at over 1 ns of
# slew becomes at least a sg13g2_buf_4.
proc ::eco_round2_upsize {inst min_size} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base size]} {
    return ""
  }
  foreach bigger {2 4 8 16} {
    if {$bigger > $size && $bigger >= $min_size && [llength [get_lib_cells -quiet */${base}_$bigger]] > 0} {
      replace_cell [$inst getName] ${base}_$bigger
      return ${base}_$bigger
    }
  }
  return ""
}
set cones_sized 0
foreach macro [$eco_block getInsts] {
  if {![[$macro getMaster] isBlock] || ![string match RM_* [[$macro getMaster] getName]]} {
    continue
  }
  foreach pin [$macro getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set pin_name [$macro getName]/[[$pin getMTerm] getName]
    set slew [get_property [get_pins $pin_name] slew_max]
    if {$slew <= 0.5} {
      continue
    }
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    set new [::eco_round2_upsize $driver 0]
    if {$new ne ""} {
      puts "eco: [$driver getName] to $new for $pin_name at [format %.3f $slew] ns"
      incr cones_sized
    }
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set source [$iterm getInst]
        set out [$source getName]/[[$iterm getMTerm] getName]
        set source_slew [get_property [get_pins $out] slew_max]
        if {[string match sg13g2_buf_* [[$source getMaster] getName]] && $source_slew > 1.0} {
          set new [::eco_round2_upsize $source 4]
          if {$new ne ""} {
            puts "eco: [$source getName] to $new, driving [$driver getName] at [format %.3f $source_slew] ns"
            incr cones_sized
          }
        }
      }
    }
  }
}
puts "eco: $cones_sized cells sized up in the cones of SRAM inputs"

# SRAM clock pins into their window on the extracted parasitics
source flow/lmr_top/sram_clock_eco.tcl

# The cells that this step freed or moved are legalised now, ahead of the
# repair, so that the repair judges their nets where they will stand. In the
# first try of this round they were placed only with the repair's own cells,
# after it, and the table SRAM's A_BIST_MEN, whose driver had stood in the
# cut row, read 0.616 ns of slew against 0.595 ns (sign-off run
# lmr_top_close_eco2, on the first try).
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $::eco_round2_moved {
  foreach iterm [$inst getITerms] {
    set moved_net [$iterm getNet]
    if {$moved_net ne "NULL" && ![$moved_net isSpecial]} {
      lappend ::eco_touched_nets [$moved_net getName]
    }
  }
}
puts "eco: [llength $::eco_round2_moved] cells placed ahead of the repair"
