Runs
====

``signoff.csv`` is written by ``signoff run --record`` and holds the main
figures that later sign-off runs must stay within 2% of; the partition's
row comes from its freeze run.

One row for each run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with the flow's 5% derates; before the clock tree it is taken
with ideal clocks. Area is the core.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - lmr_part_place
     - lmr_part, first core
     - detailed placement
     - 0.00 (slack +0.59)
     - 0.00
     - -0.63 (not repaired)
     - none (placer estimate 13.1% of tiles)
     - not run
     - 2040.00 x 1360.80 um, 50.2% projected
   * - lmr_part_place
     - lmr_part, recomputed core
     - detailed placement
     - 0.00 (slack +0.35)
     - 0.00
     - -0.62 (not repaired)
     - none (placer estimate 13.4% of tiles)
     - not run
     - 2007.36 x 1338.12 um, 51.8% projected
   * - lmr_part_grt
     - lmr_part, recomputed core
     - global route
     - -0.01
     - -0.01
     - +0.10
     - 0
     - not run
     - 2007.36 x 1338.12 um, 51.8%
   * - lmr_top_place
     - lmr_top, view from 3_place
     - detailed placement
     - -2.87
     - -20.94
     - not repaired
     - none (placer estimate 1.1% of tiles)
     - not run
     - 8241.60 x 1712.34 um core
   * - lmr_top_place
     - lmr_top, view from 4_cts
     - detailed placement
     - -0.94
     - -5.40
     - not repaired
     - none (placer estimate 0.8% of tiles)
     - not run
     - 8241.60 x 1712.34 um core
   * - lmr_top_place_ports
     - lmr_top, after the port and reset fixes
     - detailed placement
     - 0.00 (slack +0.47)
     - 0.00
     - not repaired (601 endpoints)
     - none (placer estimate 1.1% of tiles)
     - not run
     - 8241.60 x 1712.34 um core
   * - lmr_part_route
     - lmr_part, scan stitched, first routed run
     - sign-off
     - +0.71 (global route +0.02)
     - 0.00
     - +0.04 (fast)
     - 0
     - 0 router; deck: NW.b1 5, LU.a 4
     - 2007.36 x 1338.12 um, 52%
   * - lmr_part_route
     - lmr_part, final run
     - sign-off, drc unfinished
     - +0.72 (global route -0.001)
     - 0.00
     - +0.02 (fast)
     - 0
     - 0 router; deck partly run; the NW.d 6647, NW.c 12 and NW.f 8 that
       stood here came from the earlier run's report (``lmr_part_freeze``)
     - 2007.36 x 1338.12 um, 52%
   * - lmr_part_freeze
     - lmr_part, freeze candidate
     - sign-off, one extra DRC deck unfinished
     - +0.65
     - 0.00
     - +0.055 (fast)
     - 0
     - 0 router; eight decks clean
     - 2007.36 x 1338.12 um, 52%
   * - lmr_top_clock
     - lmr_top, stock tree
     - clock tree
     - -0.64
     - not read
     - -0.36
     - not run
     - not run
     - 8241.60 x 1712.34 um core
   * - lmr_top_clock
     - lmr_top, trunks and two balancing rounds
     - clock tree
     - -0.07
     - -0.07
     - -0.29
     - not run
     - not run
     - 8241.60 x 1712.34 um core
   * - lmr_top_route
     - lmr_top, Metal3 derated by 0.5
     - global route, stopped
     - not reached
     - not reached
     - not reached
     - 77 tiles, 109 tracks
     - not run
     - 8241.60 x 1712.34 um core
   * - lmr_top_route
     - lmr_top, Metal3 0.25 and Metal5 0.1
     - GDS (flow's report)
     - +0.21 (global route +0.009)
     - 0.00
     - -0.12 (flow constraints)
     - 0
     - 0 router, 0 antenna
     - 8241.60 x 1712.34 um core, 88% with the partitions
   * - lmr_top_close
     - lmr_top, variant close_eco (ECO on close)
     - sign-off, routed and ECO
     - -0.119 (sign-off, slow)
     - -0.484
     - met
     - 0
     - 0 router, 0 antenna; deck results in the run
     - 8241.60 x 1712.34 um core
   * - lmr_top_close_eco2
     - lmr_top, variant close_eco2 (second ECO round)
     - sign-off, routed and two ECO rounds
     - +0.073 (sign-off, slow)
     - 0.00
     - +0.073 (fast)
     - 0
     - 0 router, 0 antenna, 0 DRC (main deck); SIGNOFF PASS
     - 8241.60 x 1712.34 um core
   * - make_signoff_f64b942
     - both levels, ``make signoff`` in a clean clone (variant base, base_eco2)
     - release sign-off of both levels, every project check
     - +0.073 (sign-off, slow); partition +0.646
     - 0.00
     - +0.073 (fast); partition +0.055
     - 0
     - 0 router, 0 antenna, 0 DRC (main deck); SIGNOFF PASS at both levels;
       strict antenna check failed (partition 96 markers, top 114)
     - 8241.60 x 1712.34 um core; partition 2007.36 x 1338.12 um
   * - antenna_strict
     - lmr_part, variant antfix (SRAM_ANTENNA_SHARE=1, 6 threads)
     - release sign-off
     - +0.758
     - 0.00
     - +0.057 (fast)
     - 0
     - SIGNOFF PASS; strict antenna check 8 markers on one buffer (200.1)
     - 2007.36 x 1338.12 um, 52%
   * - rebuild_2de9f84
     - both levels, working build at 2de9f84 (variant base, base_eco2, 8 threads)
     - partition release sign-off; top whole sign-off with ``--record``; every project check
     - +0.031 (sign-off, slow); partition +0.707; flat +0.031
     - 0.00
     - +0.055 (fast); partition +0.046; flat +0.048
     - 0
     - 0 router, 0 antenna, 0 DRC (main deck); SIGNOFF PASS at both levels
     - 8241.60 x 1712.34 um core; partition 2007.36 x 1338.12 um
   * - make_signoff_fe68ec4
     - both levels, ``make signoff`` in a clean clone at fe68ec4 (variant base, base_eco2, 8 threads)
     - release sign-off of both levels, every project check; ``make handoff`` after it failed
     - +0.031 (sign-off, slow); partition +0.707; flat +0.031
     - 0.00
     - +0.055 (fast); partition +0.046; flat +0.048
     - 0
     - 0 router, 0 antenna, 0 DRC (main deck); SIGNOFF PASS at both levels
     - 8241.60 x 1712.34 um core; partition 2007.36 x 1338.12 um
   * - ker_anchor
     - lmr_top, variant ker (experiment, 4 to 6 threads)
     - sign-off timing checks only
     - +0.059 (sign-off, slow)
     - 0.00
     - +0.060 (fast)
     - 0
     - not judged
     - as base
   * - make_signoff_c584b08
     - both levels, ``make signoff`` and ``make handoff`` in a clean clone at c584b08 (variant base, base_eco2, 8 threads); release 1.0
     - release sign-off of both levels (``lock`` included); every project check but the floorplan check, which could not run (passed at bc11155 on the same databases); hand-off 25 files
     - +0.031 (sign-off, slow); partition +0.707; flat +0.031
     - 0.00
     - +0.055 (fast); partition +0.046; flat +0.048
     - 0
     - 0 router, 0 antenna, 0 DRC (main deck); partition extra rules 0; SIGNOFF PASS at both levels
     - 8241.60 x 1712.34 um core; partition 2007.36 x 1338.12 um
   * - port_pins
     - lmr_top, experiment to global route (4 threads; partition of make_signoff_c584b08)
     - global route
     - +0.015 (flow's estimate after repair; release run +0.004)
     - 0.00
     - met (flow's estimate)
     - 13 congestion-report entries (release run 24)
     - not run; 0 antenna violations at global route
     - as base; input-port diodes all within 20.6 um of their pins (86 of 108 over 20 um before)
   * - make_signoff_3ff41e4
     - both levels, ``make signoff`` and ``make handoff`` in a clean clone at 3ff41e4 (tag v1.0; variant base, base_eco2, 8 threads)
     - release sign-off of both levels (``lock`` included); every project check, the floorplan check included; hand-off 25 files
     - +0.031 (sign-off, slow); partition +0.707; flat +0.031
     - 0.00
     - +0.055 (fast); partition +0.046; flat +0.048
     - 0
     - 0 router, 0 antenna, 0 DRC (main deck); SIGNOFF PASS at both levels
     - 8241.60 x 1712.34 um core; partition 2007.36 x 1338.12 um
   * - relayout_1ad63da
     - both levels after the four RTL mends (layout at 0233e8d, sign-off at 1ad63da and efc64e1; variant base, base_eco2, 12 threads)
     - partition release sign-off; top record run and release run in part (``crossings`` failed, since listed); top IR fed at the strap ends
     - +0.076 (top record run, slow); partition +0.844
     - 0.00
     - +0.007 (top, fast); partition +0.074
     - 0
     - 0 router at both levels; partition 0 antenna, 0 DRC (main deck), SIGNOFF PASS; top 0 antenna, DRC not finished
     - 8241.60 x 1712.34 um core; partition 2007.36 x 1338.12 um
   * - sram_window_6d08a82
     - the top's ECO rounds again on the layout of relayout_1ad63da, round 2 with the SRAM clock window step (6d08a82; variant base_eco2, 12 threads)
     - release sign-off of both levels (SIGNOFF PASS), flat timing in every mode and corner, every project check, make handoff
     - +0.076 (top, slow); partition +0.844
     - 0.00
     - +0.006 (top, fast); partition +0.074
     - 0
     - 0 router, 0 antenna, 0 DRC (main deck) at both levels
     - 8241.60 x 1712.34 um core; partition 2007.36 x 1338.12 um
   * - table_rewrites_5b750fd
     - bench only: the ``table`` run's rewrites against the events' reads (5b750fd), local CI
     - RTL bench, the table-write fault run, sign-off's function checks in CI; no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - layout unchanged
