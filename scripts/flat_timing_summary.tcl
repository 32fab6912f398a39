# Run with tclsh: WORK "MODES" "CORNERS". Gathers the check lines of every
# flat timing session under WORK/CORNER/MODE and gives the verdict over all.

lassign $argv work modes corners
set report [open $work/report.txt w]
set failures {}
set times {}
set bare 0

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
    if {![catch {open $folder/checks.txt} file]} {
      foreach line [split [read $file] \n] {
        if {[regexp {^FLAT TIMING (PASS|FAIL)} $line]} {
          set verdict $line
        } elseif {[regexp {^(PASS|FAIL)  (\S+) (\S+) ([^:]+):} $line -> word]} {
          say $line
          if {$word eq "FAIL"} {
            incr failed
            lappend failures [regsub {^FAIL  (\S+) (\S+) ([^:]+):.*} $line {\1/\2 \3}]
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
    }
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
