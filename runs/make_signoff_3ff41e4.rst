make signoff and make handoff from a clean checkout, commit 3ff41e4 (v1.0)
==========================================================================

``make signoff`` and then ``make handoff`` in a fresh clone of commit
3ff41e4, the commit tagged ``v1.0``, with an empty build folder (variant
``base``, 8 flow threads, the partition's sign-off on 6 beside the top's
layout). The clone stood beside the project's working folder, so sign-off's
``lock`` check ran. The comparison is with the previous release run
``make_signoff_c584b08``, in which the floorplan check could not run.

Time line (file times in the clone)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - took
   * - start
     - 20:53:43
     -
   * - partition to GDS and its three views
     - 21:31:12
     - 37 min (tree 22.5 min, detailed routing 7.0)
   * - partition release sign-off (beside the top)
     - 21:45:53
     - 15 min
   * - top to GDS (``base``)
     - 23:28:59
     - 118 min (tree 40.3, detailed routing 56.4)
   * - first ECO round (``base_eco``)
     - 00:11:47
     - 43 min
   * - second ECO round (``base_eco2``)
     - 00:37:25
     - 26 min
   * - top release sign-off
     - 01:14:05
     - 37 min
   * - flat timing, scan shift, four-state, levels, SRAM slack, floorplan,
       bench, bench extras, ring replay on RTL and netlists
     - 01:34:59
     - 21 min; the whole target 4 h 41 min (4 h 29 min at c584b08)
   * - ``make handoff``
     - 01:40:03
     - 78 s (started 01:38:45)

An experiment on the top's input-port diodes (``runs/port_pins.rst``) ran on
4 threads beside it from 21:15 to 01:00, in a clone and build folder of its
own.

Results
-------

The make line ended ``make signoff: every step passed``.

- ``SIGNOFF PASS lmr_part: 30 passed; not applicable: frozen, rebuilt,
  levels, faults``; setup +0.706519 ns, hold +0.046441 ns. ``lock`` passed
  (2 of 2). Mutants: 28 of 30 caught in all (2 others proved equivalent),
  17 of 20 in control (2 equivalent).
- ``SIGNOFF PASS lmr_top: 31 passed; not applicable: frozen, rebuilt,
  faults``; setup +0.031203 ns, hold +0.054728 ns, cell area 938,448 um2,
  67,702 timed endpoints, 109.71 mW. ``lock`` passed. Mutants: 30 of 30 in
  all, 19 of 20 in control (2 equivalent each).
- Every sign-off figure of both levels equals make_signoff_c584b08's, apart
  from the RTL simulation's run time.
- ``FLAT TIMING PASS`` in 3 modes x 3 corners. Its report equals
  make_signoff_c584b08's line for line except the run times: setup +0.031
  ns slow, hold +0.048 ns fast, ``clk`` skew 0.521 / 0.357 / 0.267 ns,
  SRAM paths 1.325 ns, the SRAM clock window met.
- ``SCAN SHIFT PASS`` (4 chains of 613; 28 chains of 602 to 613),
  ``FOURSTATE PASS``, ``LEVEL CHECKS PASS``, ``SRAM SLACK CHECK PASSED``,
  ``FLOORPLAN CHECK PASSED``, ``BENCH PASS`` on every run (16.00 cycles per
  event, BIST 10,528 cycles), bench extras (32.00 at two lanes, stuck bits
  in macros 1 and 12, first slot 8 cycles, latency PASS), ``RING REPLAY
  PASS`` on the RTL (2 clock settings) and on the routed netlists
  (sequences bist, scan, table, drain).
- The floorplan check, which could not run at c584b08, ran and passed
  inside the whole target.

Repeatability: the final databases of both levels have the same sha256 as
in make_signoff_c584b08, rebuild_2de9f84 and make_signoff_fe68ec4
(partition ``db2015e7...``, top ``0ddf5fa8...``). The GDS files have the
same sizes as at c584b08 and differ in 3,528 bytes spread through them; the
stream writes a time stamp into each cell's header, and the bytes were not
examined further. The SPEF files differ in their ``*DATE`` line.

make handoff
------------

``make handoff`` in the same clone after ``make signoff``::

    GDS CHECK PASSED: lmr_top places 4 lmr_part, whose cell holds 163282
    shapes and 542992 cell instances in 2030.4 by 1360.8 um
    HANDOFF CHECK PASSED: 25 files

Its manifest names ``commit v1.0 (3ff41e4...)`` and gives the same files,
sizes and hashes as ``runs/release_1.0.manifest``, except the top's GDS and
the three partition and three top SPEF files, whose bytes differ as above.
It is not committed again.

Not run
-------

The kit's extra DRC rules, which a release run leaves out above 10,000
cells, did not run on either level in this run. They ran on the partition's
database of the same sha256 beside make_signoff_c584b08, with no marker; on
the top they have not run.
