# Run with tclsh: WORK "MODES" "CORNERS". Gathers the check lines of every
# flat timing session under WORK/CORNER/MODE and gives the verdict over all.

lassign $argv work modes corners
set report [open $work/report.txt w]
set failures {}
set times {}
set bare 0
set offsets {}

proc say {line} {
  puts $line
  puts $::report $line
}

foreach corner $corners {
  foreach mode $modes {
    set folder $work/$corner/$mode
    set run "$mode/$corner"
    if {[catch {open $folder/status} file]} {
      say "FAIL  $mode $corner run: the session left no exit status in $folder"
      lappend failures "$run run"
      continue
    }
    lassign [read $file] code seconds
    close $file
    lappend times "$run $seconds s"

    # A session passes only with its own verdict, a matching exit status and
    # no failed check, so that a crash part way never reads as a pass.
    set verdict ""
    set failed 0
    set measured 0
    if {![catch {open $folder/checks.txt} file]} {
      foreach line [split [read $file] \n] {
        if {[regexp {^FLAT TIMING (PASS|FAIL)} $line]} {
          set verdict $line
        } elseif {[regexp {^(PASS|FAIL)  (\S+) (\S+) ([^:]+):} $line -> word - - check]} {
          say $line
          if {$word eq "FAIL"} {
            incr failed
            lappend failures [regsub {^FAIL  (\S+) (\S+) ([^:]+):.*} $line {\1/\2 \3}]
          }

          # SRAM clock offsets by macro type, failed ones included
          if {[regexp {^sram_clock (\S+)$} $check -> macro]} {
            incr measured
            if {[regexp {: (\S+) ([-+][0-9.]+) ns } $line -> cell offset]} {
              dict lappend offsets [list $corner $cell] [list $macro $offset $mode]
            } elseif {$word eq "PASS"} {
              say "FAIL  $mode $corner $check: no offset in the line"
              lappend failures "$run $check"
            }
          }
        } elseif {$line eq "top parasitics: none"} {
          set bare 1
        }
      }
      close $file
    }
    if {$verdict eq "" || $code != ($failed > 0) || ($verdict eq "FLAT TIMING PASS") != !$failed} {
      say "FAIL  $mode $corner run: sta exit status $code, verdict '$verdict' (see $folder/sta.log)"
      lappend failures "$run run"
    } elseif {!$failed && !$measured} {
      say "FAIL  $mode $corner sram_clock: no SRAM measured"
      lappend failures "$run sram_clock"
    }
  }
}

# Least and greatest offset of each macro type at each corner, over the
# modes that measured it
foreach corner $corners {
  foreach key [lsort [lmap key [dict keys $offsets] { if {[lindex $key 0] ne $corner} continue; set key }]] {
    set items [dict get $offsets $key]
    set values [lmap item $items { lindex $item 1 }]
    say [format "sram clock %s %s: %d macros, clock pins %+.4f to %+.4f ns from the mean of their registers, in %s" \
      [lindex $key 1] $corner [llength [lsort -unique [lmap item $items { lindex $item 0 }]]] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [join [lsort -unique [lmap item $items { lindex $item 2 }]]]]
  }
}

say "run times: [join $times {, }]"
if {$bare} {
  say "top parasitics: none"
}
if {[llength $failures]} {
  say "FLAT TIMING FAIL: [join $failures {, }]"
} else {
  say "FLAT TIMING PASS"
}
close $report
exit [expr {[llength $failures] > 0}]
