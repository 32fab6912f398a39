Top ECO, second round: estimates for changed nets, row cut at the table SRAM
============================================================================

Flow variant ``close_eco2`` of the top: the second round of the
routed-database ECO (``make lmr_top-eco2``, ``flow/common/eco.tcl`` with
``flow/lmr_top/eco_round2.tcl``), on the first round's result
``close_eco`` (record ``lmr_top_close.rst``). Same RTL (frozen at 5a20e4e),
netlist, placement and partition views (variant ``freeze``).

What the first round left
-------------------------

Sign-off run ``lmr_top_close_eco`` (whole, SIGNOFF FAIL) and its reports:

- ``slack``: setup -0.119 ns at the slow corner in func and bist, 10
  endpoints, ``u_ctrl.ker_b[1]`` into ``u_descriptor.u_mul1.sum_q[20]``.
- ``electrical``: ``scan_out_buffer_8/X`` 1,398 fF against 1,200 fF; nine
  ``sg13g2_buf_1`` that the first round had inserted (``wire28625`` to
  ``wire28642``) at 303 to 387 fF against 300 fF; the FIFO's
  ``B_DIN[0]`` at 0.602 ns of slew against 0.595 ns.
- ``drc``: one NW.b1 marker, the polygon (2091.84, 202.905) to
  (2511.68, 203.73) um, along the whole top edge of the crystal table's SRAM.

Diagnosis
---------

Read by hand on ``close_eco`` with sign-off's parasitics (scripts not
committed):

- The first round's log says ``EST-0027 no estimated parasitics. Using wire
  load models`` at both repairs. Every net that the repair changed lost its
  extracted parasitics and was judged with no wire at all. The repair read
  its result as +0.047 ns; sign-off read -0.119 ns. The buffers it inserted
  to mend long nets were sized for a load without wire, so nine came out
  over the limit of ``sg13g2_buf_1``.
- Capacitance of 60 long nets, extracted at the slow corner against the
  platform's placement estimate: median ratio about 1.2, from 0.76 to 1.81;
  the first round's new nets stood at 1.33 to 1.40, and ``scan_out[8]`` at
  1.64 (853 fF estimated, 1,398 fF extracted).
- ``scan_out[8]``: the last flop of top chain 8 sits at x = 4944 um in the
  drain buffers, its port at x = 225 um on the south edge. The port buffer
  stands beside the flop and drives 4.7 mm of wire. ``repair_design`` leaves
  nets that reach a port alone, in both rounds' logs.
- ``B_DIN[0]``: its driver is a hold delay cell, ``hold25076``
  (``sg13g2_dlygate4sd3_1``), 242 um from the pin; the repair did not mend
  it at a slew margin of 20%.
- NW.b1: the table SRAM's N-well reaches 0.225 um above its outline
  (202.68 um), and the first row above it, at 204.12 um, is flipped, so its
  cells' N-well starts 0.39 um below the row, at 203.73 um. That leaves
  0.825 um of P-well between N-wells of different nets, against 1.8 um. The
  top's macro halo is 0 um in y (``MACRO_PLACE_HALO = 20 0``), so the first
  row's distance follows the row grid: 1.44 um above the table, 3.25 um
  above the FIFO SRAMs, which pass.

Fixes
-----

- ``flow/common/eco.tcl``: with ``ECO_WIRE_SCALE`` (``slow 1.2 fast 0.94``),
  the platform's layer capacitances are scaled per corner, every net is
  estimated once from placement, and the extraction is read over it. The
  repair then judges each net that it changes on the scaled estimate, and
  every other net on its extraction. 0.94 at the fast corner is 1.2 times
  sign-off's 0.88 over 1.12. The nets that the level's own step edits are
  estimated again after it. ``ECO_STOP_BEFORE_ROUTE`` ends a round before
  routing, to judge it.
- Repair margins in the second round: capacitance 30%, slew 25%, setup
  0.1 ns, hold 0.05 ns.
- ``flow/lmr_top/eco_round2.tcl``:

  - A row whose N-well side faces an SRAM edge nearer than 2.415 um is cut
    over the macro's width and 1.8 um beyond. The run cut ``ROW_51_3`` from
    2091.36 to 2512.32 um and freed 82 cells, which the placer set on the
    nearest free sites (first try: mean move 17.8 um, largest 60.5 um,
    ``clock_balance_167``).
  - An output port's buffer over three quarters of its capacitance limit on
    the extraction takes the smallest size within it: ``scan_out_buffer_3``,
    ``_8`` and ``_10`` became ``sg13g2_buf_8``.
  - A one-load driver of a macro input over its slew limit moves next to
    the pin: ``hold25076`` now stands 7 um above the FIFO's pin edge.

  - Third try only: every SRAM input above 0.5 ns of slew on the
    extraction has its driver sized up one step within its footprint, and a
    buffer that feeds that driver at over 1 ns of slew becomes at least a
    ``sg13g2_buf_4``. The run sized 7 cells, among them ``_34673_`` to
    ``sg13g2_nand2_2`` and ``place21839`` to ``sg13g2_buf_4``.

- Both ECO rounds run on a fixed 8 threads (``ECO_CORES``), so that a rerun
  repeats them.

The round, as run: three tries
------------------------------

Each try ran ``make .../close_eco2/6_final.gds FLOW_VARIANT=close`` (the
second and third under a scratch variant name, so as not to overwrite the
files that the previous try's sign-off run was reading, then moved to
``close_eco2``), with the first round's GDS marked old (``-o``): the first
round's script changed only behind ``ECO_WIRE_SCALE`` and
``ECO_STOP_BEFORE_ROUTE``, which the first round does not set. Each took
about 36 to 40 minutes with 8 threads.

.. list-table::
   :header-rows: 1

   * - try, commit
     - what changed
     - repair's own estimate
     - sign-off run
     - sign-off
   * - 1, 6e0c879
     - as above, cut-row cells placed after the repair
     - setup +0.142 ns
     - ``lmr_top_close_eco2``
     - setup +0.104 ns, hold +0.073 ns, DRC 0, capacitance clean, one slew
       miss: the table's ``A_BIST_MEN`` 0.616 ns against 0.595 ns
   * - 2, 07c15d2
     - the freed and moved cells legalised before the repair
     - setup +0.110 ns
     - ``lmr_top_close_eco2b``
     - setup +0.105 ns, hold +0.073 ns, DRC 0, ``A_BIST_MEN`` 0.612 ns
   * - 3, 5813330
     - cones of SRAM inputs above 0.5 ns sized up
     - setup +0.110 ns
     - ``lmr_top_close_eco2c``
     - **SIGNOFF PASS**, every check (30 passed): setup +0.073 ns, hold
       +0.073 ns, DRC 0 (main deck; the extra rules left out, as in
       ``signoff/lmr_top.toml``), LVS, IR, clocks and electrical pass

Both first tries ended SIGNOFF FAIL on the stale pending rows of ``drc``
and ``slack`` as well, whose misses they had mended. ``A_BIST_MEN``: its
driver ``_34673_`` had stood in the cut row and moved 11 um up, and its own
input came 916 um from ``place21839``, a ``sg13g2_buf_1`` at 1.24 ns of slew,
whose net grew from 196 to 242 fF once routed again; the pin had read
0.548 ns on the first round's extraction. The repair did not mend it at
either try, since the slew starts upstream of the pin's own net.

Figures of the third try:

- Extraction before repair: setup -0.119 ns, hold +0.072 ns, as sign-off had
  read on the first round.
- ``repair_design`` at the margins: 16 slew and 56 capacitance violations, 11 cells resized, 59 buffers in 61 nets.
- ``repair_timing``: one pin swap and one buffer (``rebuffer28729``, after ``_30935_``, a
  ``sg13g2_nand2_2`` that drove 40 fF at 0.44 ns of slew); +0.110 ns on its
  estimates; no hold repair needed.
- 289 nets routed again; the router ended at 0 violations; two antenna
  rounds (9 nets and 20 diodes, then 3 nets and 7 diodes), then 0 antenna
  violations. 68 minutes with 8 threads, CI running beside it.

Flat timing (``make flat-timing``, top variant ``close_eco2`` with the
parasitics of its sign-off run, partition with those of ``lmr_part_s4``):
FLAT TIMING PASS in all 3 modes and 3 corners: setup +0.073 ns at the slow
corner (``u_descriptor.phase[0]`` into ``u_descriptor.u_lor.unit[43]``),
hold +0.068 ns at the fast corner, ``clk`` insertion 2.429 to 3.227 ns,
``clk`` skew 0.517 ns slow, 0.352 typical and 0.253 fast (limit 0.7),
``ring_clk`` skew at most 0.098 ns, SRAM slack 1.318 ns. ``make
scan-shift-top`` on its netlist: SCAN SHIFT PASS, 28 chains.

.. image:: lmr_top_close_eco2.png

The row above the table SRAM's west end after the cut (Metal1, x 2070 to
2130 um, y 196 to 222 um): the row at 204.12 um holds no cell over the
macro.

.. image:: lmr_top_close_eco2_table_edge.png
