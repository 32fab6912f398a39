The top's second ECO round with the SRAM clock window step, commit 6d08a82
==========================================================================

Run ``relayout_1ad63da`` left one miss of the project's own: at the fast
corner, flat timing found the second event FIFO half's clock pin 0.003 ns
after the mean of its 132 registers, where the window is -0.2 to 0 ns.
Commit 6d08a82 adds a step to the top's second ECO round,
``flow/lmr_top/sram_clock_eco.tcl``. The step measures every SRAM
clock-pin group on the extracted parasitics and moves a group whose offset
lies outside -0.17 to -0.03 ns at either corner. This run took the top's
ECO again on that layout, and then ran sign-off at both levels and every
project check. Both levels give SIGNOFF PASS, and flat timing passes in
every mode and corner.

What ran
--------

The run used a clone beside the working folder, on the build folder that
run ``relayout_1ad63da`` left (its layout at 0233e8d). The flow, RTL and
constraints of both levels are those of that run, except for the top's
second ECO round.

- ``make lmr_top-eco2 FLOW_CORES=12`` at 6d08a82, 18:37:55 to 19:54:33 UTC.
  A later step of the earlier run had written the top's KLayout technology
  file again, and the flow goes by file dates. So the top's ``base`` GDS was
  merged again, and both ECO rounds ran: round 1 (``base_eco``) on
  unchanged inputs, and round 2 (``base_eco2``) with the new step.
- Partition release sign-off (``make signoff-part RELEASE_CORES=4``),
  started at af4f634. The partition's inputs are the same at 6d08a82.
- Project checks at 6d08a82, beside the ECO: bench, bench extras,
  four-state, ring replay on the RTL, SRAM slack, and the partition's scan
  shift.
- On the new top:
  - a record run of the figure checks (``--record --only bench,size,
    placement,routing,power,slack,exceptions,constrained,goals,
    parasitics``, 5 threads, 19:54 to 20:12), which rewrote the top's rows
    of ``runs/signoff.csv``;
  - a release run (``make signoff-top RELEASE_CORES=8``, 19:56 to 20:46);
  - scan shift of the top, ring replay on the routed netlists and the
    floorplan check;
  - flat timing on the record run's top parasitics and the partition
    release's;
  - then ``make check-levels`` and ``make handoff``.
- The kit's extra DRC rules on the partition: ``signoff run
  signoff/lmr_part.toml --only drc -j 2`` (not a release run, so the extra
  rules are in), started at 19:18 and stopped unfinished at 22:40.

The step in round 2
-------------------

From the round's log (``7_eco.log``), on parasitics extracted from round
1's result. Offsets are in ns, against the mean of the SRAM's registers::

  sram clock eco u_evt_fifo.u_fifo0.u_sram A_CLK,A_BIST_CLK on clock_balance_net_253: slow -0.1169, fast -0.0510
  sram clock eco u_evt_fifo.u_fifo0.u_sram B_CLK,B_BIST_CLK on clock_balance_net_254: slow -0.1172, fast -0.0521
  sram clock eco u_evt_fifo.u_fifo1.u_sram A_CLK,A_BIST_CLK on clock_balance_net_285: slow -0.0099, fast +0.0001
  sram clock eco u_evt_fifo.u_fifo1.u_sram A_CLK,A_BIST_CLK: from clock_balance_net_285 to clock_balance_net_174, expected slow -0.1066, fast -0.0431
  sram clock eco u_evt_fifo.u_fifo1.u_sram B_CLK,B_BIST_CLK on clock_balance_net_286: slow -0.0042, fast +0.0044
  sram clock eco u_evt_fifo.u_fifo1.u_sram B_CLK,B_BIST_CLK: from clock_balance_net_286 to clock_balance_net_129 behind sg13g2_buf_8 at the pins, expected slow -0.0998, fast -0.0401
  sram clock eco u_table.u_table.u_sram A_CLK on sram_clock_net_98: slow -0.0805, fast -0.0380
  sram clock eco u_table.u_table.u_sram A_BIST_CLK on sram_clock_net_131: slow -0.0812, fast -0.0390
  sram clock eco: 2 groups hung again

Before the run, the step was tried alone, measuring only, on the earlier
run's final database with sign-off's parasitics. It gave flat timing's
figures to 0.1 ps: -0.0090 ns slow and +0.0030 ns fast for the second
half's port B group.

Round 2 then repaired as before. It inserted 93 buffers and resized 8
cells (15 resized cells in all were let move), and routed 218 nets again.
The router reached 0 violations, and 0 antenna violations after its own
repair (11 diodes). On the repair's estimates, setup went from -0.289 ns to
+0.104 ns, and hold stayed at +0.063 ns.

Results
-------

- ``SIGNOFF PASS lmr_top: 31 passed; not applicable: frozen, rebuilt,
  faults``, in the release run, with ``lock``, ``record``, ``drc`` (main
  deck), ``lvs``, ``ir`` and ``mutants`` among the passes.
  - Setup +0.076346 ns: slow corner, ``u_descriptor.phase[3]`` to
    ``u_descriptor.u_lor.unit[21]``.
  - Hold +0.005703 ns: fast corner, output hold of ``ring_out[3]``. The
    worst register-to-register hold is +0.0688 ns, into
    ``u_part3/desc_data[20]``.
  - 111.28 mW, 48,327 placed cells, 0 router violations.
  - Static IR 1.0836% on ``VDD`` and 1.0783% on ``VSS``, fed at the strap
    ends.
  - Mutants: 30 of 30 in all, and 19 of 20 in control logic.
- ``SIGNOFF PASS lmr_part: 30 passed; not applicable: frozen, rebuilt,
  levels, faults``, with the same figures as in ``relayout_1ad63da``:
  setup +0.843713 ns, hold +0.074265 ns, 19.229 mW.
- ``FLAT TIMING PASS`` in func, bist and shift at the slow, typical and
  fast corners. At slow, setup is +0.076 ns and hold +0.243 ns. At fast,
  hold is +0.046 ns (``ring_out[3]``). Flat ``clk`` skew is 0.540 (slow),
  0.375 (typical) and 0.292 ns (fast), and insertion reaches 3.309 ns
  at slow. The worst SRAM path keeps 1.398 ns against the 0.5 ns that the
  requirements ask for.
- SRAM clock window, flat. Offsets against each macro's registers, where
  the window is -0.2 to 0 ns:

  .. list-table::
     :header-rows: 1

     * - macro
       - slow
       - typical
       - fast
     * - ``u_evt_fifo.u_fifo1`` in ``relayout_1ad63da``
       - -0.0090
       - -0.0029
       - +0.0030 (miss)
     * - ``u_evt_fifo.u_fifo1`` now
       - -0.0983
       - -0.0601
       - -0.0377
     * - ``u_evt_fifo.u_fifo0``
       - -0.1160
       - -0.0785
       - -0.0537
     * - ``u_table.u_table``
       - -0.0837
       - -0.0606
       - -0.0419
     * - partition banks, all 16
       - -0.1472 to -0.0500
       - -0.1081 to -0.0387
       - -0.0876 to -0.0281

- ``LEVEL CHECKS PASS``. IR summed is 1.149% on ``VDD`` (0.066% + 1.084%)
  and 1.150% on ``VSS`` (0.072% + 1.078%), against 3%. The 28 scan chains
  hold 611 to 618 flops, the longest 1.011 times the shortest.
- Project checks:
  - ``BENCH PASS`` and the bench extras: 32.00 cycles per event at two
    lanes, both stuck-bit runs, and a worst latency of 8 cycles.
  - ``FOURSTATE PASS``.
  - ``RING REPLAY PASS`` on the RTL (2 clock settings) and on the routed
    netlists.
  - ``SRAM SLACK CHECK PASSED``.
  - ``SCAN SHIFT PASS``: the partition's 4 chains of 618 flops, and all 28
    chains of the top.
  - ``FLOORPLAN CHECK PASSED``.
  - ``HANDOFF CHECK PASSED: 25 files``.

Compared with ``relayout_1ad63da``, the top's record figures moved by under
0.1%: cell area from 940,264 to 940,282 um2, power from 111.272 to
111.281 mW, setup from +0.076342 to +0.076346 ns, and hold from +0.006504
to +0.005703 ns.

Not run, and weak spots
-----------------------

- ``make signoff`` as one target did not run. Its steps ran one by one on
  this layout, as listed above.
- The kit's extra DRC rules did not run on the top. On the partition their
  run (``--only drc``, 2 threads) had not finished after 3 hours 20 minutes
  and was stopped at 22:40, so it gave no result; on release 1.0's
  partition layout the same rules took about 2.6 hours (run
  ``make_signoff_c584b08``).
- The worst hold at the top is 5.7 ps: the output hold of ``ring_out[3]``
  at the fast corner, against the ring budget's 0 ns of outside delay.
- At the fast corner, bank 3 of every partition stands only 0.028 ns ahead
  of its registers.
- The step's procedures that hang a group from a net repeat those of the
  tree stage's ``flow/lmr_part/sram_clock.tcl``. They were kept apart so
  that the tree stage of this layout stays as it was run.
