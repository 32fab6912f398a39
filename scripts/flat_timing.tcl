# Run with sta -exit from the project's root, for one mode at one corner.
# Inputs come from the environment: FLAT_MODE, FLAT_CORNER, FLAT_SDC,
# FLAT_LIBS, FLAT_TOP_NETLIST, FLAT_PART_NETLIST, FLAT_TOP_SPEF (a file, or
# none to run without the top's parasitics), FLAT_PART_SPEF, FLAT_PART_PATHS
# (the copies that get the partition's SPEF) and FLAT_OUT.

# LIMITS
# Requirements, targets: insertion at most 5.1 ns to every flop and SRAM
# clock pin, skew at most 0.7 ns, and 0.5 ns of setup slack on every path into
# or out of an SRAM in function mode. Timing and power budgets (clock
# insertion and skew) measures the first two flat across both levels.
set insertion_limit 5.1
set skew_limit 0.7
set sram_limit 0.5

# The SRAM clock window comes from FLAT_SRAM_WINDOW, as the least and the
# greatest offset in ns. The requirements name 19 SRAM macros.
set sram_count 19

# A loaded driver without full parasitics is timed with part of its wire
# missing. None is left once the antenna diodes are back, so the bound only
# allows a stray name mismatch. A SPEF of the wrong layout, or a copy left
# without one, leaves thousands.
set unannotated_limit 2

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set checks [open $out/checks.txt w]
set failures {}
set started [clock seconds]

proc report_check {name pass figure} {
  set line "[expr {$pass ? "PASS" : "FAIL"}]  $::mode $::corner $name: $figure"
  puts $line
  puts $::checks $line
  flush $::checks
  if {!$pass} {
    lappend ::failures "$::mode/$::corner $name"
  }
}

proc finish {} {
  if {[llength $::failures]} {
    set line "FLAT TIMING FAIL: [join $::failures {, }]"
  } else {
    set line "FLAT TIMING PASS"
  }
  puts $line
  puts $::checks $line
  close $::checks
  exit [expr {[llength $::failures] > 0}]
}

proc stage {name} {
  puts "stage $name done at [expr {[clock seconds] - $::started}] s"
}

proc ns {seconds} {
  sta::time_sta_ui $seconds
}

# A report's text. The redirect ends on an error too, or the rest of the log
# would vanish into it.
proc capture {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$code} {
    error $message
  }
  return $text
}

# INPUTS
set top_spef $::env(FLAT_TOP_SPEF)
set part_spef $::env(FLAT_PART_SPEF)
set part_paths $::env(FLAT_PART_PATHS)
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST) $part_spef $::env(FLAT_SDC) {*}$::env(FLAT_LIBS)]
if {$top_spef ne "none"} {
  lappend inputs $top_spef
}
set missing [lmap file $inputs { if {[file readable $file]} continue; set file }]
report_check inputs [expr {![llength $missing]}] \
  [expr {[llength $missing] ? "missing [join $missing]" : "[llength $inputs] files"}]
if {$top_spef eq "none"} {
  puts "top parasitics: none"
  puts $checks "top parasitics: none"
}
if {[llength $missing]} {
  finish
}

# An error from here on, the timer's or the constraints', fails the run with
# its message.
if {[catch {

# DESIGN
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PART_NETLIST)
link_design lmr_top

set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $instance]
  }
}
report_check link [expr {![llength $unlinked]}] \
  "[llength [sta::network_leaf_instances]] instances, [llength $unlinked] without a Liberty view [lrange $unlinked 0 4]"

set copies [lmap instance [get_cells -quiet * -filter "ref_name == lmr_part"] { get_full_name $instance }]
if {![llength $copies]} {
  error "the top netlist holds no lmr_part instance"
}
foreach path $part_paths {
  if {$path ni $copies} {
    error "$path is no lmr_part instance in the top netlist, which has [join $copies]"
  }
}
stage design

# ANTENNA DIODES
# ORFS leaves physical-only cells out of 6_final.v, antenna diodes too, while
# the extraction keeps each diode's pin inside its net's RC tree. Without the
# diode the tree breaks there and the loads beyond it lose their wire delay,
# so every diode that the SPEF names is put back on its net first.
proc spef_name {name} {
  regsub -all {\\([^][\\])} $name {\1}
}

# {instance cell port net} for each input pin that the SPEF names on an
# instance that the netlist below path lacks.
proc missing_instances {spef path} {
  set prefix [expr {$path eq "" ? "" : "$path/"}]
  set names {}
  set found {}
  set file [open $spef]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
      dict set names $key [spef_name $name]
    } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
      set net [expr {[dict exists $names $key] ? [dict get $names $key] : [spef_name $key]}]
    } elseif {[regexp {^\*I (\S+):(\S+) I \*D (\S+)$} $line -> key port cell]} {
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : [spef_name $key]}]
      if {[sta::find_instance $prefix$name] eq "NULL"} {
        lappend found [list $name $cell $port $net]
      }
    }
  }
  close $file
  return $found
}

# Only cells with inputs alone are put back. Any other missing instance means
# that the netlist and the SPEF come from different layouts.
proc restore_diodes {spef missing path} {
  set prefix [expr {$path eq "" ? "" : "$path/"}]
  set parent [expr {$path eq "" ? [sta::top_instance] : [sta::find_instance $path]}]
  foreach item $missing {
    lassign $item name cell_name port net
    set cell [get_lib_cells -quiet */$cell_name]
    if {$cell eq "" || [llength [get_lib_pins -quiet -of_objects $cell -filter "direction != input"]]} {
      error "$spef names instance $prefix$name ($cell_name), which the netlist lacks"
    }
    set target [sta::find_net $prefix$net]
    if {$target eq "NULL"} {
      error "$spef names net $prefix$net, which the netlist lacks"
    }
    sta::make_instance_cmd $name $cell $parent
    connect_pin $target $prefix$name/$port
  }
  return [llength $missing]
}

set diodes 0
if {$top_spef ne "none"} {
  incr diodes [restore_diodes $top_spef [missing_instances $top_spef ""] ""]
}
set missing [missing_instances $part_spef [lindex $part_paths 0]]
foreach path $part_paths {
  incr diodes [restore_diodes $part_spef $missing $path]
}
puts "antenna diodes put back: $diodes"
stage diodes

# PARASITICS
proc read_parasitics {} {
  if {$::top_spef ne "none"} {
    read_spef $::top_spef
  }
  foreach path $::part_paths {
    read_spef -path $path $::part_spef
  }
}
read_parasitics
stage parasitics

# CONSTRAINTS
# The top's SDC is read as sign-off reads it, with the trees built, so its
# budgets count from the mean arrival over both levels' registers.
set ::clock_tree_built 1

# The top's output delays on the partitions' input pins stand in for the
# partition's own side of each crossing while it is a black box. Flat, the
# path runs on to the partition's register, so every output delay on a
# hierarchical pin is left out. OpenSTA also crashes on one that has a
# reference pin.
set dropped 0
rename ::sta::set_output_delay_cmd ::sta::flat_output_delay_cmd
proc ::sta::set_output_delay_cmd {pin args} {
  if {[$pin is_hierarchical]} {
    incr ::dropped
    return
  }
  ::sta::flat_output_delay_cmd $pin {*}$args
}

# A name that matches nothing means that the SDC and the netlist disagree.
set warnings {}
rename ::sta::sta_warn ::sta::flat_warn
proc ::sta::sta_warn {id message} {
  lappend ::warnings "$id $message"
  ::sta::flat_warn $id $message
}

source $::env(FLAT_SDC)

rename ::sta::set_output_delay_cmd {}
rename ::sta::flat_output_delay_cmd ::sta::set_output_delay_cmd
rename ::sta::sta_warn {}
rename ::sta::flat_warn ::sta::sta_warn
report_check constraints [expr {![llength $warnings]}] \
  "[llength $warnings] warnings [lrange $warnings 0 2], $dropped output delays on partition pins left out"

foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asked for clock arrivals before it set the port loads, and the timer
# keeps each net's reduced model from then on, so the SPEFs are read again.
read_parasitics
stage constraints

# ANNOTATION
set text [capture { report_parasitic_annotation -report_unannotated }]
if {[regexp -all {Found \d+} $text] != 2} {
  error "cannot read report_parasitic_annotation"
}

proc level {name} {
  foreach path $::copies {
    if {[string match $path/* $name]} {
      return $path
    }
  }
  return top
}

proc loaded {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set found 0
  while {!$found && [$edges has_next]} {
    set found [expr {[[$edges next] role] eq "wire"}]
  }
  $edges finish
  return $found
}

# {driver partial {load ...}} for each driver in the report.
set entries {}
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set partly [expr {$partial ne ""}]
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    lappend entries [list $name $partly {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    lset entries end 2 [concat [lindex $entries end 2] [list $name]]
  } elseif {[string trim $line] ne ""} {
    error "cannot read report_parasitic_annotation line '$line'"
  }
}

# Drivers with no load (unused SRAM outputs, the tree's dummy loads) need no
# parasitics. Without the top's SPEF the top is not judged, and a partition's
# net that runs on into the top lacks only the top's part.
set bare {}
foreach entry $entries {
  lassign $entry name partly loads
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "cannot find unannotated driver $name"
  }
  set home [level $name]
  if {$top_spef eq "none"} {
    if {$home eq "top"} {
      continue
    }
    set loads [lmap load $loads { if {[level $load] ne $home} continue; set load }]
  }
  if {$partly ? [llength $loads] : [loaded $pin]} {
    dict lappend bare $home $name
  }
}

set levels $copies
if {$top_spef ne "none"} {
  lappend levels top
}
foreach home $levels {
  set names [expr {[dict exists $bare $home] ? [dict get $bare $home] : {}}]
  report_check "annotation $home" [expr {[llength $names] <= $unannotated_limit}] \
    "[llength $names] loaded drivers without full parasitics (limit $unannotated_limit) [lrange $names 0 2]"
}
stage annotation

# SETUP AND HOLD
foreach {side word} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no constrained $word path"
  }
  set worst [lindex $paths 0]
  report_check $word [expr {[get_property $worst slack] >= 0}] \
    [format "worst %.3f ns from %s to %s, total %.3f ns over %d endpoints" [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
      [ns [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/$word.rpt
  # Every endpoint that misses, one line each
  report_checks -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -format end \
    -slack_max 0 -digits 3 > $out/${word}_violators.rpt
}
stage slack

# CLOCK INSERTION AND SKEW
# Sinks are the registers' clock pins at their active edge, as sign-off
# counts them, and every SRAM clock pin. Insertion is held at the late,
# derated arrival. Skew is the spread of the means of early and late, as the
# budget shares it out, since the derates are paid for in the slack.
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
  if {$edge ne ""} {
    lappend sinks $pin $edge
  }
}
set srams {}
foreach instance [sta::network_leaf_instances] {
  if {[get_property [$instance liberty_cell] is_memory]} {
    lappend srams $instance
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {[get_property [$pin liberty_port] is_clock]} {
        lappend sinks $pin rise
      }
    }
  }
}

set arrivals {}
foreach {pin edge} $sinks {
  set vertex [lindex [$pin vertices] 0]
  set early [::clock_arrival::edges $vertex $edge min]
  dict for {key late} [::clock_arrival::edges $vertex $edge max] {
    if {[dict exists $early $key]} {
      set low [ns [dict get $early $key]]
      set high [ns $late]
      dict lappend arrivals [lindex $key 0] [list $low $high [expr {($low + $high) / 2}] [get_full_name $pin]]
    }
  }
}

set skew_text [capture { report_clock_skew -setup -digits 3 }]
set latency [open $out/latency.txt w]
foreach clock {clk ring_clk} {
  if {![dict exists $arrivals $clock]} {
    error "$clock reaches no register"
  }
  if {![regexp "Clock $clock\n(?:\[^\n\]*\n)*?\\s*(-?\[0-9.\]+) setup skew" $skew_text -> reported]} {
    error "cannot read report_clock_skew for $clock"
  }
  set sinks [dict get $arrivals $clock]
  foreach sink $sinks {
    puts $latency [format "%s %.3f %.3f %s" $clock {*}[lrange $sink 0 1] [lindex $sink 3]]
  }
  set earliest [lindex [lsort -real -index 0 $sinks] 0]
  set latest [lindex [lsort -real -index 1 $sinks] end]
  set by_mean [lsort -real -index 2 $sinks]
  set first [lindex $by_mean 0]
  set last [lindex $by_mean end]
  set spread [expr {[lindex $last 2] - [lindex $first 2]}]
  report_check "insertion $clock" [expr {[lindex $latest 1] <= $insertion_limit}] \
    [format "%d sinks, early %.3f to late %.3f ns (limit %.1f), latest %s" [llength $sinks] \
      [lindex $earliest 0] [lindex $latest 1] $insertion_limit [lindex $latest 3]]
  report_check "skew $clock" [expr {$spread <= $skew_limit}] \
    [format "%.3f ns (limit %.1f) from %.3f at %s to %.3f at %s, late less early %.3f, report_clock_skew %s" \
      $spread $skew_limit [lindex $first 2] [lindex $first 3] [lindex $last 2] [lindex $last 3] \
      [expr {[lindex $latest 1] - [lindex $earliest 0]}] $reported]
}
close $latency
stage clocks

# SRAM CLOCK WINDOW
# The latest clock pin of each SRAM against the mean of the registers that
# it exchanges data with: its bank's own pipeline two levels above u_sram,
# or at the top, where the FIFO and table wrappers hold none, one level up.
# The tree stage takes the same groups (flow/lmr_part/sram_clock.tcl). Both
# sides use the late arrival of a rise from clk.
proc clk_arrival {pin} {
  set latest ""
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    if {[lindex $key 0] eq "clk" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  return [expr {$latest eq "" ? "" : [ns $latest]}]
}

set sram_window $::env(FLAT_SRAM_WINDOW)
if {[llength $sram_window] != 2 || ![string is double -strict [lindex $sram_window 0]]
    || ![string is double -strict [lindex $sram_window 1]]} {
  error "FLAT_SRAM_WINDOW '$sram_window' is no pair of offsets in ns"
}
lassign $sram_window window_low window_high
if {[llength $srams] != $sram_count} {
  error "[llength $srams] SRAM macros in the flat design, not $sram_count"
}

set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [string map {\\ ""} [get_full_name $pin]]
  if {[string first u_sram $name] < 0} {
    lappend registers $name $pin
  }
}

foreach instance $srams {
  set name [string map {\\ ""} [get_full_name $instance]]
  set cell [get_name [$instance liberty_cell]]
  set split [string last / $name]
  set path [string range $name 0 $split]
  set local [split [string range $name [expr {$split + 1}] end] .]

  set group {}
  set tried {}
  for {set depth [expr {min(2, [llength $local] - 1)}]} {$depth > 0 && ![llength $group]} {incr depth -1} {
    set prefix $path[join [lrange $local 0 [expr {$depth - 1}]] .]
    lappend tried $prefix
    foreach {register pin} $registers {
      if {[string first $prefix. $register] == 0} {
        lappend group $pin
      }
    }
  }
  set group_arrivals [lmap pin $group { clk_arrival $pin }]
  set unclocked [llength [lsearch -all -exact $group_arrivals ""]]

  set latest ""
  set latest_pin ""
  set unreached {}
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {![get_property [$pin liberty_port] is_clock]} {
      continue
    }
    set arrival [clk_arrival $pin]
    if {$arrival eq ""} {
      lappend unreached [get_property $pin lib_pin_name]
    } elseif {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_property $pin lib_pin_name]
    }
  }

  set check "sram_clock $name"
  if {![llength $group]} {
    report_check $check 0 "$cell, no register on clk under [join $tried { or }]"
  } elseif {$unclocked} {
    report_check $check 0 "$cell, $unclocked of [llength $group] registers under $prefix without a clk arrival"
  } elseif {[llength $unreached]} {
    report_check $check 0 "$cell, no clk arrival at [join $unreached]"
  } elseif {$latest eq ""} {
    report_check $check 0 "$cell, no clock pin"
  } else {
    set mean [expr {[tcl::mathop::+ {*}$group_arrivals] / [llength $group_arrivals]}]
    set offset [expr {$latest - $mean}]
    report_check $check [expr {$offset >= $window_low && $offset <= $window_high}] \
      [format "%s %+.4f ns (window %s to %s), %s at %.3f ns, mean %.3f ns over %d registers under %s" \
        $cell $offset $window_low $window_high $latest_pin $latest $mean [llength $group] $prefix]
  }
}
stage "sram clock"

# SRAM PATHS
proc worst_setup {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

if {$mode eq "func"} {
  set sram_report [open $out/sram.txt w]
  set worst {}
  set short {}
  foreach instance $srams {
    set name [get_full_name $instance]
    set inputs [get_pins -of_objects $instance -filter "direction == input"]
    set inputs [lmap pin $inputs { if {[get_property [$pin liberty_port] is_clock]} continue; set pin }]
    set outputs [get_pins -of_objects $instance -filter "direction == output"]
    foreach {direction slack} [list into [worst_setup -to $inputs] out_of [worst_setup -through $outputs]] {
      if {$slack eq ""} {
        error "no timed path $direction $name"
      }
      puts $sram_report [format "%-8s %8.3f %s" $direction $slack $name]
      if {$slack < $sram_limit} {
        lappend short "$name $direction"
      }
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack $name $direction]
      }
    }
  }
  close $sram_report
  report_check sram [expr {![llength $short]}] \
    [format "%d macros, worst %.3f ns at %s %s (limit %.1f), %d paths short %s" [llength $srams] {*}$worst \
      $sram_limit [llength $short] [lrange $short 0 3]]
  stage sram
}

} message]} {
  report_check run 0 "error: $message"
}

finish
