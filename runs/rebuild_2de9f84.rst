Rebuild at 2de9f84: floorplan, antennas and SRAM clock window at the cause
============================================================================

Both levels were rebuilt in a working build (variant ``base``, both levels
on 8 threads, as ``make signoff`` runs them) with four changes at their
cause, so that the ECO rounds repair timing and electrical misses only.
RTL is unchanged (frozen at 5a20e4e). The comparison is with the release run
``make_signoff_f64b942``.

What changed
------------

- Top floorplan: the top's macros have a y halo of 2.5 um, and rows are cut
  under it. No row starts within 2.415 um of an SRAM, which the kit's N-well
  rule NW.b1 needs (the first row over the crystal table had stood 1.44 um
  from it), and the strip's last row under the partitions is gone, so the
  strip's top rail no longer lies half inside their Metal1 obstruction. The
  second ECO round no longer cuts a row and the first no longer trims the
  rail (``flow/lmr_top/eco.tcl`` is removed).
- Antennas: a diode beside every SRAM input pin at both levels, clock pins
  included (``flow/common/sram_antennas.tcl``), and at every top input
  port (``flow/lmr_top/partition_antennas.tcl``). The strict antenna check
  and ``SRAM_ANTENNA_SHARE`` are withdrawn (record ``antenna_strict.rst``).
- SRAM clock window: flat timing measures every SRAM's clock pins against
  its registers, and the tree script tunes each bank to 0.1 ns ahead
  (``flow/lmr_part/sram_clock.tcl``).
- Locked limits: a die-area goal for each level.

Top floorplan, read on the floorplan database
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``make_signoff_f64b942``
     - this rebuild
   * - nearest row over the FIFO halves
     - 3.25 um
     - 3.25 um
   * - nearest row over the crystal table
     - 1.44 um, N-well side down (NW.b1), cut by the second ECO round
     - 5.22 um
   * - strip's top rail
     - VDD at y = 362.88 um, half inside the partitions, trimmed by the
       first ECO round
     - VSS at y = 359.1 um, 3.78 um below the partitions
   * - via stacks onto the strip's top rail
     - 3 (one per channel, 5 vias each)
     - 109 (every TopMetal1 strap, 545 vias)

Partition
---------

A first try put the SRAM diodes in before the global-route repair. The
repair counts a diode as a load, so the net of four BIST enables with four
diodes went over the fanout limit of 8 and was split behind a
``sg13g2_buf_1`` that drove both banks' pins from 950 um away. Sign-off
failed it::

    FAIL  electrical   25 of 28 items passed
    slew/func/slow_1p08V_125C: 4 pins over; worst g_bank[1].u_pipe.u_bank.u_sram/B_BIST_EN 1.536 ns (at most 1)

The diodes now go in after the repair, inside an incremental global route,
and sign-off's electrical check passes. The flow's own report counts the
diodes as fanout (20 drivers over 8 in ``6_finish.rpt``); sign-off's fanout
check does not, and passes.

Flat timing's new SRAM clock check failed the earlier release's levels:
bank 3 of every partition read +0.002 ns (late) at the slow corner, and
bank 0 -0.193 ns. The tree script had judged the banks on the Metal4 clock
wire that the tree is built with. Read on that routed partition, the
estimates against the extracted offsets were:

=====================================  =======  =======  =======  =======
slow corner, ns against own registers  bank 0   bank 1   bank 2   bank 3
=====================================  =======  =======  =======  =======
placement, Metal4 clock wire           -0.108   -0.067   -0.082   -0.048
global route                           -0.104   -0.078   -0.089   -0.049
placement, platform clock wire         -0.160   -0.096   -0.117   -0.026
extracted (sign-off SPEF)              -0.197   -0.073   -0.138   -0.001
=====================================  =======  =======  =======  =======

The script now estimates with the platform's clock wire and tunes each
group of clock pins to -0.1 ns within 0.02 ns, moving it up its branch and
adding a buffer at the pins or at the driver where that lands nearer. At
the tree stage the banks stood at -0.100 to -0.139 ns; extracted, the
partition alone reads -0.138, -0.078, -0.110 and -0.076 ns. The step costs
about 15 minutes of the partition's tree stage and 25 of the top's, since
every trial estimates the whole level again.

Partition sign-off (``--record`` run for the new figures, then a release
run)::

    SIGNOFF PASS lmr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``make_signoff_f64b942``
     - this rebuild
   * - setup, slow corner
     - +0.646 ns
     - +0.707 ns
   * - hold, fast corner
     - +0.055 ns
     - +0.046 ns
   * - cell area
     - 339,128 um2
     - 346,180 um2
   * - wire length
     - 1.034 m
     - 1.038 m
   * - IR drop VDD / VSS
     - 0.059% / 0.060%
     - 0.059% / 0.061%
   * - antenna, DRC, LVS
     - pass
     - pass
   * - placed cells (not fill)
     - 20,045 and 105 diodes
     - 20,065 and 1,368 diodes (1,264 at SRAM pins)

``make scan-shift-part``: SCAN SHIFT PASS, 4 chains of 613.

Top
---

The top was built from synthesis on the rebuilt partition's views, then
both ECO rounds ran (``make lmr_top-eco2``, 168 minutes in all; the tree
stage alone took 35 minutes, most of it the SRAM clock tuning).

- Floorplan and placement: as in the table above. The flow put 780 diodes
  at SRAM pins, 108 at input ports, 640 under partition inputs and 312 at
  gates that partitions drive.
- Global route: 0 overflow (23.4% of the routing resource used), worst slack
  0.00 ns on the flow's estimate.
- Detailed route: 0 violations. The router's antenna check kept one net
  after five repair rounds, ``ring_hop[4]`` into ``ring_out[4]``'s scan flop,
  257.8 on Metal2 against 200, with five diodes beside the gate. The ECO's
  own repair left none (``eco_antennas.log`` empty), and sign-off's antenna
  check passes.
- First ECO round, on the sign-off-like extraction: worst setup -0.730 ns
  before the repair, all of it in the descriptor (``u_kernel.matrix``,
  ``u_mul1.sum_q``, ``u_kernel.c_sum``); 67 buffers, 16 cells sized up and 7
  hold buffers. The previous build read -0.359 ns at the same point.
- Second round: -0.014 ns before, then 3 scan-out drivers and 9 cells in the
  cones of FIFO macro inputs sized up. No row was cut and no rail trimmed.

Flat timing across both levels (``make flat-timing``): FLAT TIMING PASS in
every mode and corner.

.. list-table::
   :header-rows: 1

   * - figure, flat
     - ``make_signoff_f64b942``
     - this rebuild
   * - setup, slow corner
     - +0.073 ns
     - +0.031 ns
   * - hold, fast corner
     - +0.068 ns
     - +0.048 ns
   * - ``clk`` skew slow / typical / fast
     - 0.517 / 0.352 / 0.253 ns
     - 0.521 / 0.357 / 0.267 ns
   * - ``clk`` insertion, slow
     - 2.43 to 3.23 ns
     - 2.54 to 3.36 ns
   * - SRAM paths
     - 1.318 ns
     - 1.325 ns
   * - SRAM clock ahead of registers, slow
     - banks -0.002 to 0.194 ns (4 late)
     - banks 0.073 to 0.135, FIFO 0.029 to 0.055, table 0.067 ns
   * - SRAM clock ahead of registers, fast
     - banks -0.0003 to 0.102 ns (1 late)
     - banks 0.039 to 0.086, FIFO 0.004 to 0.037, table 0.037 ns

The worst setup paths, read on sign-off's slow-corner report in function
mode, all start at the kernel configuration registers and end in the
descriptor's shared multipliers: ``u_ctrl.ker_b[0]`` into
``u_descriptor.u_mul1.sum_q[25]`` (+0.031 ns), ``sum_q[20]``, ``sum_q[21]``,
``sum_q[23]`` and ``u_mul0.carry_q[25]`` (+0.090 ns). The ``ker_b``
registers stand at x = 2127 to 2278 um beside the ring station, whose
writes load them, and the multipliers' registers around x = 3197 um, so
every such path crosses about 1 mm of the strip. The descriptor itself
spans x = 2506 to 4289 um (10th to 90th percentile of its registers'
positions), about what its area needs in a strip 351.54 um high, with
``u_mul0`` west of ``u_mul1`` and the three units that share them around
them. The configuration registers, not the descriptor's spread, are the
stretch to move: they are static while events flow, and placed beside
``u_kernel`` they would take the 1 mm off these paths. That needs a
placement region for the named ``u_ctrl.ker_*`` registers and has not been
tried.

Top sign-off, a whole run with ``--record``::

    SIGNOFF PASS lmr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: ... cell_area_um2=9.3845e+05 wire_length_um=4.5705e+06 power_mw=109.71
             setup_slack_ns=0.031203 hold_slack_ns=0.054728 ...

.. list-table::
   :header-rows: 1

   * - figure, top sign-off
     - ``make_signoff_f64b942``
     - this rebuild
   * - setup, slow / hold, fast
     - +0.073 / +0.073 ns
     - +0.031 / +0.055 ns
   * - cell area
     - 926,409 um2
     - 938,450 um2
   * - IR drop VDD / VSS
     - 0.083% / 0.106%
     - 0.120% / 0.136%
   * - DRC, LVS, antenna, goals
     - pass (no die-area goal then)
     - pass, die area 14,339,316 um2 against 14,400,000
   * - placed cells (not fill)
     - 46,102 and 1,152 diodes
     - 46,401 and 2,025 diodes

The top's IR drop rose by about a third. Its worst points moved to clock
buffers in the strip (``clock_balance_126`` at x = 353 um for VSS,
``clock_fanout_35`` at x = 2542 um for VDD); the cause was not read.

Other project checks on these results: ``make scan-shift-top`` SCAN SHIFT
PASS on 28 chains; ``make check-levels`` LEVEL CHECKS PASS (IR summed
0.179% VDD, 0.197% VSS); ``make fourstate``, ``make check-floorplan``,
``make sram-slack`` (partition, 1.281 ns), ``make bench``, ``make
bench-extra`` and ``make ring-replay-netlist`` passed.

``make handoff-views`` on these results and sign-off runs (at a11290b)
wrote all 25 files and its manifest: ``GDS CHECK PASSED: lmr_top places 4
lmr_part, whose cell holds 163282 shapes``, ``HANDOFF CHECK PASSED: 25
files``; the top's LEF gives gate and diffusion areas on 211 pins.

Not run: ``make signoff`` from a clean checkout on this commit, and the
top's release run (the ``--record`` run above checks the same items but
does not hold the figures to a record).
