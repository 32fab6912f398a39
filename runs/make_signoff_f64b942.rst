make signoff from a clean checkout, commit f64b942
=================================================

``make signoff`` in a fresh clone of commit f64b942, with an empty build
folder, on a machine with none of the earlier sessions' results: both levels
from the RTL to GDS, the partition's views one corner a session, both ECO
rounds of the top, release runs of the sign-off command on both levels, and
every project check. Flow variant ``base`` (the default), 8 flow threads,
the partition's sign-off on 6 threads beside the top's layout.

What changed in the target before this run
------------------------------------------

- The sign-off command runs as a release (``signoff run --release``): every
  check, nothing open in ``signoff/pending``, and its figures held to
  ``runs/signoff.csv``. A first try with ``--release --record`` (commit
  11d9299) stopped at once: ``SIGNOFF ERROR: CI and releases compare
  figures with the record; write it in a run of your own``. That run was
  stopped and the target changed to ``--release`` alone.
- The partition's sign-off runs beside the top's layout, since it needs only
  the partition. A failed partition sign-off no longer stops the checks that
  follow; a failed top layout does, since they read it.
- ``make antenna-strict`` joined the checks (record ``antenna_strict.rst``).

Time line (the clone's file times)
----------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - took
   * - start
     - 20:02:57
     -
   * - partition to GDS and its three views
     - 20:19:24
     - 16.5 min (flow logs: 14.8 min, detailed routing 7.0)
   * - partition release sign-off (beside the top)
     - 20:31:59
     - 12.6 min
   * - top to GDS (``base``)
     - 21:23:31
     - 64 min (detailed routing 41.4)
   * - first ECO round (``base_eco``)
     - 21:56:04
     - 33 min
   * - second ECO round (``base_eco2``)
     - 22:35:27
     - 39 min
   * - top release sign-off
     - 23:10:24
     - 35 min (drc 35 min of it)
   * - flat timing, scan shift, four-state, level, SRAM slack and floorplan checks
     - 23:24
     - 14 min
   * - strict antenna check (partition only, see below), bench, bench extras
     - 23:34:17
     - 10 min; the whole target 3 h 31 min

Results
-------

The tool's lines:

- ``SIGNOFF PASS lmr_part: 28 passed; not applicable: lock, frozen, rebuilt,
  levels, goals, faults``
- ``SIGNOFF PASS lmr_top: 30 passed; not applicable: lock, frozen, rebuilt,
  faults``. The ``lock`` check found no locked limits beside the clone to
  compare with, since the clone stands outside the project's working
  folder.
- ``figures: ... setup_slack_ns=0.073411 hold_slack_ns=0.072509
  timed_endpoints=67663 ...`` (top); ``setup_slack_ns=0.64608
  hold_slack_ns=0.055228`` (partition). Every figure is the one in
  ``runs/signoff.csv`` from runs ``lmr_part_s4`` and ``lmr_top_close_eco2c``
  (the ``record`` check passed at both levels).
- ``FLAT TIMING PASS``: setup +0.073 ns slow, ``clk`` skew 0.517 ns slow
  and 0.253 ns fast, SRAM paths 1.318 ns over all 19 macros.
- ``SCAN SHIFT PASS: 4 chains`` (partition) and ``SCAN SHIFT PASS: 28
  chains, lengths 602 ... 613``.
- ``FOURSTATE PASS``, ``LEVEL CHECKS PASS`` (IR summed 0.141% VDD and
  0.166% VSS; 28 chains of 602 to 613 flops), ``SRAM SLACK CHECK PASSED``,
  ``FLOORPLAN CHECK PASSED``.
- Strict antenna check: ``ANTENNA STRICT FAIL: 96 marker(s)`` on the
  partition (record ``antenna_strict.rst``). The step stopped there, before
  the top's half: make ran it without ``-k``. The top's half ran by hand on
  the same GDS with the same script from 22:42: ``antenna strict:
  .../lmr_top/base_eco2/6_final.gds (lmr_top), 145 rules read, 114
  marker(s)``, 96 of them in the partition's cell and 18 in the top's (two
  gate pairs, 206.7 and 232.9). Every step now runs with ``-k``: ``make -k
  bench antenna-strict`` in the same clone at ef43367 ran both halves and
  read the same 96 and 114 markers (23:40 to 00:16).
- Bench: failed, ``/bin/bash: line 1: build/tb/build.log: No such file or
  directory``. ``make bench`` did not make its folder, which every earlier
  session already had. Fixed: it makes the folder, and it now also fails
  when a run does not end in ``BENCH PASS`` (it had printed each result
  and passed whatever it was; ``make test-bench`` is its failing case).
  Rerun in the same clone at ef43367: nine runs, ``BENCH PASS`` each,
  16.00 cycles per event, 10,528 BIST cycles.
- Bench extras: ``BENCH PASS`` on every run, 32.00 cycles per event at two
  lanes, first slot at 8 cycles (limit 9).
- ``make signoff`` ended with ``make signoff: failed: antenna-strict bench``
  and exit status 2.

Repeatability: the partition's routed database, netlist, LEF and three
Liberty views are the same bytes as in the first clean clone (commit
11d9299, the try stopped above, also 8 threads; the SPEF differs only in
its header). The sign-off figures of both levels equal those of the runs
that first signed them off, on databases built in earlier sessions.

.. image:: make_signoff_f64b942.png

The routed top of this build (``base_eco2``), Metal2 to Metal4 and
TopMetal1; the partitions show as their abstracts.
