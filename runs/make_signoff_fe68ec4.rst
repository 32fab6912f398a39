make signoff from a clean checkout, commit fe68ec4
==================================================

``make signoff`` in a fresh clone of commit fe68ec4 with an empty build
folder (variant ``base``, 8 flow threads, the partition's sign-off on 6
beside the top's layout). The layout flow is the same as in the working
build of ``rebuild_2de9f84``; the comparison is with the previous release
run ``make_signoff_f64b942``. Log of the run: the clone's console output.

Time line (file times in the clone)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - took
   * - start
     - 06:30:24
     -
   * - partition to GDS and its three views
     - 07:02:11
     - 32 min (tree 19.3 min, of it the SRAM clock tuning; detailed routing 5.8)
   * - partition release sign-off (beside the top)
     - 07:14:29
     - 12 min
   * - top to GDS (``base``)
     - 08:42:58
     - 100 min (tree 36.8, detailed routing 46.5)
   * - first ECO round (``base_eco``)
     - 09:20:52
     - 38 min
   * - second ECO round (``base_eco2``)
     - 09:46:31
     - 26 min
   * - top release sign-off
     - 10:20:41
     - 34 min
   * - flat timing, scan shift, four-state, levels, SRAM slack, floorplan,
       bench, bench extras, ring replay on RTL and netlists
     - 10:44:55
     - 24 min; the whole target 4 h 14 min (3 h 31 min at f64b942)

Results
-------

- ``SIGNOFF PASS lmr_part: 29 passed; not applicable: lock, frozen, rebuilt,
  levels, faults``; setup +0.70652 ns, hold +0.046441 ns (f64b942: +0.646,
  +0.055). The ``lock`` check is not applicable because the clone stands
  outside the project's working folder; the locked limits committed in
  ``signoff/`` are the ones judged.
- ``SIGNOFF PASS lmr_top: 30 passed; not applicable: lock, frozen, rebuilt,
  faults``; setup +0.031203 ns (``u_ctrl.ker_b[0]`` into
  ``u_descriptor.u_mul1.sum_q[25]``), hold +0.054728 ns, cell area
  938,450 um2, 67,702 timed endpoints (f64b942: +0.073, +0.073). Both
  levels' figures equal ``runs/signoff.csv`` (the ``record`` check passed).
- ``FLAT TIMING PASS`` in 3 modes x 3 corners: setup +0.031 ns slow, hold
  +0.048 ns fast, ``clk`` skew 0.521 / 0.357 / 0.267 ns, insertion 2.54 to
  3.36 ns slow, ``ring_clk`` skew 0.248 ns, SRAM paths 1.325 ns, SRAM clock
  pins at the slow corner: banks 0.073 to 0.135 ns, FIFO halves 0.029 to
  0.055 ns, table 0.067 ns ahead of their registers; at the fast corner the
  FIFO's 0.004 to 0.037 ns.
- ``SCAN SHIFT PASS`` (4 chains; 28 chains of 602 to 613 flops),
  ``FOURSTATE PASS``, ``LEVEL CHECKS PASS`` (IR summed 0.179% VDD, 0.197%
  VSS), ``SRAM SLACK CHECK PASSED``, ``FLOORPLAN CHECK PASSED``,
  ``BENCH PASS`` on every run (16.00 cycles per event, BIST 10,528 cycles),
  bench extras (32.00 at two lanes, stuck bits, first slot 8 cycles),
  ``RING REPLAY PASS`` on the RTL and on the routed netlists (BIST 12,524
  clk cycles).
- ``make signoff: every step passed``.

Repeatability: the routed databases, netlists and Liberty views of both
levels are the same bytes as in the working build of ``rebuild_2de9f84``;
the GDS files differ only in bytes written at stream-out time (not read
further).

make handoff on the same clone: failed
--------------------------------------

``make handoff`` (10:45 to 12:15) runs ``signoff-layout`` first. ORFS's
date-based ``finish`` target found the merged GDS older than its inputs and
wrote both levels' GDS again, and that remade the top's two ECO rounds
(``base_eco`` 11:25, ``base_eco2`` 11:49). The views were then written, the
GDS check passed (4 partitions, 163,282 shapes in the partition's cell),
and the manifest step refused them::

    HANDOFF FAILED: sign-off run build/signoff/lmr_top judged another
    build/flow/results/ihp-sg13g2/lmr_top/base_eco2/6_final.gds

The manifest's check did its job: the hand-off must come from the files
that sign-off judged. The fault is in the target: ``make handoff`` must not
enter the flow again after ``make signoff``. Not fixed in this session.
Release 1.0 is therefore not made and not tagged.
