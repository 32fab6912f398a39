Kernel configuration registers held beside the multiplier (experiment)
======================================================================

The top's worst setup paths in every build since the rebuild run from the
kernel's configuration registers ``u_ctrl.ker_b`` into the shared
multiplier ``u_descriptor.u_mul1`` (+0.031 ns at sign-off in
``make_signoff_fe68ec4``). This experiment tried the next step that the
run record ``rebuild_2de9f84`` named: place those registers by data flow.
It ran in the working build beside the release run, from the top's
floorplan of the rebuild (commit 2de9f84, the same layout flow as
fe68ec4) to both ECO rounds and sign-off's timing checks. It is not part of
release 1.0, and ``make signoff`` does not use it.

What the placement showed
-------------------------

The worst path of the routed top, read on the rebuild's placement
(``3_5_place_dp``) with each cell's location: ``ker_b[1]`` at x = 2141 um
feeds about 20 gates of the ``b_coef`` subtractor (``ker_b - ker_a``,
``lmr_kernel``) that lie beside it, from x = 2150 to 2408 um; the
subtractor's output then crosses about 1.1 mm of the strip (x = 2408, 2975,
3169, 3540 um) to the multiplier's operand multiplexer, and the multiplier
itself runs from 3547 to 3731 um. The subtractor reads nothing but the two
registers, and the registers are written from the ring station, so global
placement pulls register and subtractor together toward the station
(``u_ctrl``, green in the picture). Moving the registers alone after
placement would not help: the subtractor sits next to them.

What changed (variant ``ker``, off by default)
----------------------------------------------

``flow/lmr_top/ker_anchor.tcl`` runs before the top's global placement. It
takes the centroid of ``u_descriptor.u_mul1``'s cells in the skip-IO
placement (3325.2, 117.9 um) and holds the 32 registers there, as FIRM, in
a block of 8 x 4. ``flow/lmr_top/ker_release.tcl`` frees them after global
placement, before the scan stitching, so that legalisation and repair move
them like any other cell. ``make ... KER_ANCHOR=1`` sets both hooks
(``flow/flow.mk``; at the time of this run it sat in ``flow/lmr_top/config.mk``, where the floorplan check could not read it). In this run the two scripts were given on the
flow's command line as ``PRE_GLOBAL_PLACE_TCL`` and
``POST_GLOBAL_PLACE_TCL``; with the committed scripts and ``KER_ANCHOR=1``
the global placement database came out the same bytes (sha1 5aa704fd...,
4 threads).

Threads differ from the release run: placement and the tree on 4,
detailed routing and both ECO rounds on 6 (``ECO_CORES=6``), where
``make signoff`` uses 8 throughout. The base figures below are those of the
8-thread builds.

.. image:: ker_anchor.png

The strip from x = 1700 to 4700 um after detailed placement, base above and
``ker`` below (``scripts/descriptor_groups.tcl`` and
``scripts/descriptor_groups_picture.py``): ``ker_a`` and ``ker_b`` red, the
multipliers' registers blue, cells within 8 levels of logic behind the
``ker`` registers orange, the rest of the descriptor grey, ``u_ctrl`` and
the ring station green.

Figures, slow corner, function mode
-----------------------------------

.. list-table::
   :header-rows: 1

   * - stage, read by
     - base (``rebuild_2de9f84``, ``make_signoff_fe68ec4``)
     - ``ker``
   * - detailed placement, OpenSTA with the platform's wire RC, ideal clocks
     - worst -0.302 ns (``phase[2]`` into ``u_kernel.u_mul``); through the
       ``ker`` registers -0.033 ns
     - worst +0.181 ns (``phase[2]`` into ``u_mul1``); through the ``ker``
       registers +1.202 ns
   * - global route, the flow's repair, before it
     - -1.097 ns, total -78.6 ns over 168 endpoints
     - -0.496 ns, total -11.3 ns over 83 endpoints
   * - global route, after the flow's repair
     - setup +0.004 ns; 190 hold buffers, every hold within its 0.15 ns
       margin
     - setup -0.006 ns on one endpoint; hold repair stopped (RSZ-0064) at
       ``u_part0/desc_data[102]``, 0.097 ns short of its margin, where the
       register ``u_broadcast.g_part[0].data_q[102]`` drives 0.205 pF with
       no buffer
   * - detailed routing
     - 46.5 min on 8 threads, 0 violations
     - 20.4 min for the first pass on 6 threads (40.8 min with the antenna
       round), 0 violations
   * - routed, the flow's final report
     - setup -0.11 ns; 2 setup and 2 hold misses in its count
     - setup +0.08 ns; 0 setup and 16 hold misses in its count
   * - first ECO round, before repair, on extracted parasitics
     - setup -0.730 ns, hold -0.044 ns
     - setup -0.401 ns, hold -0.074 ns
   * - second ECO round, before repair
     - setup -0.014 ns, hold +0.068 ns
     - setup -0.379 ns, hold +0.051 ns
   * - sign-off's timing checks (``--only timing``), every mode and corner
     - setup +0.031 ns (``ker_b[0]`` into ``u_mul1.sum_q[25]``), hold
       +0.055 ns
     - setup +0.059 ns (``phase[2]`` into ``u_mul1.sum_q[14]``), hold
       +0.060 ns; clock skew 0.416 ns; 8 checks passed (SIGNOFF PARTIAL, the
       other checks not run)

Reading
-------

- The anchor works where it acts: the ``ker`` paths left the worst list
  (+1.2 ns at placement), and setup before repair improved by 0.3 to 0.6 ns
  at global route and at the first ECO round.
- After repair the two builds end close together: +0.059 against +0.031 ns
  at sign-off, because the repair and the ECO rounds work to the same
  margins. The binding path is now ``u_descriptor.phase``, the step counter
  that selects the shared multipliers' operands (the five worst paths at
  sign-off all start there).
- The first ECO round's reroute left ``ker`` at -0.379 ns before the second
  round, against -0.014 ns in the base. Which path that was has not been
  read.
- Only this one placement was built, on other thread counts than the base.
  How far the thread count alone moves the sign-off figure was not
  measured, so the gain of 0.028 ns is not established.

Not done: the variant was not run through DRC, LVS, antenna, IR or the
project's checks, and no release uses it. A next try would hold the
``phase`` register's copies beside each operand multiplexer as well, and
buffer the broadcast registers' outputs toward the partitions at
placement.
