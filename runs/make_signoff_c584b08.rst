make signoff and make handoff from a clean checkout, commit c584b08
===================================================================

``make signoff`` and then ``make handoff`` in a fresh clone of commit
c584b08 with an empty build folder (variant ``base``, 8 flow threads, the
partition's sign-off on 6 beside the top's layout). The clone stood beside
the project's working folder, so sign-off's ``lock`` check ran this time.
This is the release run of release 1.0 (``runs/release_1.0.rst``). The
comparison is with the previous clean run ``make_signoff_fe68ec4``.

Time line (file times in the clone)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - took
   * - start
     - 14:56:57
     -
   * - partition to GDS and its three views
     - 15:33:22
     - 36 min (tree 21.8 min, detailed routing 7.2)
   * - partition release sign-off (beside the top)
     - 15:47:33
     - 14 min
   * - top to GDS (``base``)
     - 17:29:44
     - 116 min (tree 41.1, detailed routing 53.9)
   * - first ECO round (``base_eco``)
     - 18:08:38
     - 39 min
   * - second ECO round (``base_eco2``)
     - 18:34:17
     - 26 min
   * - top release sign-off
     - 19:07:26
     - 33 min
   * - flat timing, scan shift, four-state, levels, SRAM slack, floorplan,
       bench, bench extras, ring replay on RTL and netlists
     - 19:26:22
     - 19 min; the whole target 4 h 29 min (4 h 14 min at fe68ec4)
   * - ``make handoff``
     - 19:42:05
     - 87 s (started 19:40:38)

The layout steps took longer than at fe68ec4 because an extra-rule DRC run
on the partition (below) shared the machine from 15:48 to 18:23.

Results
-------

- ``SIGNOFF PASS lmr_part: 30 passed; not applicable: frozen, rebuilt,
  levels, faults``; setup +0.70652 ns, hold +0.046441 ns, the same as at
  fe68ec4. ``lock`` passed (2 of 2). Mutants: 28 of 30 caught in all (2
  others proved equivalent), 17 of 20 in control (2 equivalent).
- ``SIGNOFF PASS lmr_top: 31 passed; not applicable: frozen, rebuilt,
  faults``; setup +0.031203 ns (``u_ctrl.ker_b[0]`` into
  ``u_descriptor.u_mul1.sum_q[25]``), hold +0.054728 ns, cell area
  938,450 um2, 67,702 timed endpoints, 109.71 mW, the same as at fe68ec4.
  ``lock`` passed. Mutants: 30 of 30 in all, 19 of 20 in control (2
  equivalent each).
- ``FLAT TIMING PASS`` in 3 modes x 3 corners. Its report equals
  make_signoff_fe68ec4's line for line except the run times: setup +0.031
  ns slow, hold +0.048 ns fast, ``clk`` skew 0.521 / 0.357 / 0.267 ns,
  SRAM paths 1.325 ns, the SRAM clock window met.
- ``SCAN SHIFT PASS`` (4 chains of 613; 28 chains of 602 to 613),
  ``FOURSTATE PASS``, ``LEVEL CHECKS PASS`` (IR summed 0.179% VDD, 0.197%
  VSS), ``SRAM SLACK CHECK PASSED``, ``BENCH PASS`` on every run (16.00
  cycles per event, BIST 10,528 cycles), bench extras (32.00 at two lanes,
  stuck bits in macros 1 and 12, first slot 8 cycles), ``RING REPLAY PASS``
  on the RTL (2 clock settings) and on the routed netlists (sequences bist,
  scan, table, drain).
- **Miss: check-floorplan could not run.** It stopped at its first line::

     FAIL  check could not run: flow/lmr_top/config.mk: cannot read 'ifeq ($(KER_ANCHOR),1)'

  The ``KER_ANCHOR`` experiment switch (commit 90e0d4a) had put a make
  conditional into the top's ``config.mk``, which the floorplan check reads
  line by line. The check was right to refuse it: it would otherwise have
  read the experiment's ``POST_GLOBAL_PLACE_TCL`` as the released one. The
  make line was therefore ``make signoff: failed: check-floorplan``.
- Fix, commit bc11155: the switch moved to ``flow/flow.mk``, where it adds
  the experiment's hooks to the top's flow command; with the switch off the
  released flow's settings are unchanged. ``make check-floorplan`` at
  bc11155 in the same clone, on this run's databases: ``FLOORPLAN CHECK
  PASSED``. A whole ``make signoff`` at bc11155 or later has not run.

Repeatability: the final databases of both levels have the same sha256 as
in ``rebuild_2de9f84`` and ``make_signoff_fe68ec4`` (partition
``db2015e7...``, top ``0ddf5fa8...``).

make handoff
------------

``make handoff`` in the same clone at c584b08, after ``make signoff``. It
no longer enters the flow: it wrote the top's LEF and three Liberty views
from the final database, one corner a session, and collected the rest::

    GDS CHECK PASSED: lmr_top places 4 lmr_part, whose cell holds 163282
    shapes and 542992 cell instances in 2030.4 by 1360.8 um
    HANDOFF CHECK PASSED: 25 files

The manifest is committed as ``runs/release_1.0.manifest`` (written by
``make handoff`` with ``scripts/handoff_manifest.py``).

Extra DRC rules on the partition
--------------------------------

A release run of over 10,000 cells leaves out the kit's extra DRC rules.
Beside the release run, ``signoff run signoff/lmr_part.toml --only drc -j 6
-D variant=base`` on the working build, whose partition database has the
same sha256 as this run's, ran the main and the extra rules: 862 KLayout
rules, 0 markers, 9,271 s (``PASS drc 3 of 3``, the GDS held to the
database). It shared the machine with the layout steps above from 15:48 to
18:23. On the top they have not run.

Picture
-------

``make lmr_top-picture-gds`` on this run's final top GDS wrote the same
bytes as ``runs/rebuild_2de9f84.png``, the README's picture, so no new
picture is committed.
