Table rewrites against the events' reads, commit 5b750fd
========================================================

A table write that does not wait for a cycle without a read passed every
run of the bench. The fault is one line in ``lmr_crystal_table.sv``::

  assign writing = write_pending || !reading;   // the RTL has &&

A pending write then takes the macro's only port in a read cycle, so the
read is lost and the crystal register takes the macro's last output. The
``table`` run made a single write during full-rate traffic, and its data
never reached the table in one of an event's two read cycles, so nothing
showed it. No RTL changed.

Fix
---

The ``table`` run now ends with a second part. Events run back to back
from a full FIFO, and every entry is written again with its own value in a
loop, with a random gap of 0 to 15 ``clk`` cycles before each write. A ring
clock of exactly four ``clk`` periods is moved to 1.0025 times that, as in
``kernel_write``, because writes 32 cycles apart would otherwise keep one
phase to the events. The drained image must be that of the table for
every event. ``make bench-table-fault`` builds the bench on a copy of the
RTL with the fault and passes only when ``table`` fails on the rewrites.
It runs in ``make ci`` and in ``make bench-extra``.

What ran
--------

All at 5b750fd unless stated, on the RTL only. No layout ran.

- ``make bench``: 12 of 12 runs BENCH PASS, 31.6 s together.
- ``table`` on the correct RTL and on the faulty copy, seeds 1 to 5, and
  the same five seeds on a copy of the bench with a probe inside the
  design that counts cycles in which a pending write meets a read. The
  probe and the faulty copies were built outside the project.
- Every run of the bench on the faulty copy, seed 1.
- ``make bench-table-fault``, and the same target with the bench of
  480a76f, where it must fail.
- ``.ci/run`` in a clean clone with an empty ``HOME``.

Results
-------

``table`` at seed 1 on the correct RTL::

  table: events 0 to 353 match with the new table from event 243 to 243 on
  table rewrites: 143 entry writes while events 354 to 707 ran
  table rewrites: events 354 to 707 match with the new table from event 354 to 359 on
  BENCH PASS

and on the faulty copy::

  table rewrites: 143 entry writes while events 354 to 707 ran
  ERROR 376195000 scoreboard: table rewrites: no point splits events 354 to 708 into old-table and new-table events
  ERROR 376195000 scoreboard: table rewrites: voxel (7, 0, 0) of partition 0, drain beat 1: expected 0, got 12

.. list-table::
   :header-rows: 1

   * - seed
     - ``ring_clk`` (ns)
     - writes
     - cycles with a pending write on a read (probe, correct RTL)
     - faulty copy
   * - 1
     - 40.200
     - 143
     - 22
     - BENCH FAIL
   * - 2
     - 40.000, moved to 40.100
     - 139
     - 15
     - BENCH FAIL
   * - 3
     - 40.120
     - 142
     - 19
     - BENCH FAIL
   * - 4
     - 40.240
     - 137
     - 26
     - BENCH FAIL
   * - 5
     - 40.240
     - 141
     - 33
     - BENCH FAIL

On the faulty copy at seed 1, ``table`` fails and the other 11 runs pass.

.. list-table::
   :header-rows: 1

   * - check
     - bench of 480a76f
     - bench of 5b750fd
   * - ``table`` on the faulty copy
     - BENCH PASS
     - BENCH FAIL
   * - ``make bench-table-fault``
     - fails at its check for the rewrites' error
     - passes
   * - ``table`` on the RTL, simulated time and wall time
     - 197 us, 0.5 s
     - 376 us, 0.8 s

The faulty copy also writes the last entry again in every cycle with
neither a read nor a pending write. Found after this run: a
``TABLE_DATA`` write lost during the top's march then reaches the table
after the march, where March C- left zero. No run checks that part.

Local CI at 5b750fd: ``ci: 45 passed, 0 failed``. Sign-off's function
checks in it:

- ``bench`` passed at both levels, 16 of 16 items each.
- ``coverage`` passed at both levels.
- ``mutants``: partition 28 of 30 and 18 of 20, top 30 of 30 and 19 of 20,
  the survivors that the specification's test plan lists, as in the release
  runs of ``sram_window_6d08a82``.

Not run
-------

The release runs of ``sram_window_6d08a82`` used the earlier bench. Their
gate-level runs (``gatesim``) need the routed netlists, and this session
had no layout build, so the new part of ``table`` has not run on a
netlist. The RTL and the layout are unchanged.

A one-off attempt outside sign-off ran ``table`` in Verilator on the
synthesized netlists of the local CI run (``1_2_yosys.v`` of both levels)
with the kit's Verilog cell models, once as they are and once with every
flop output delayed 0.1 ns as the ring replay on netlists does. Both runs
failed before the rewrites began: no event was accepted in 5,000 cycles,
and a ring read at cycle 10,241 did not come back. That part of ``table``
is unchanged and passed sign-off's gate-level runs on the release's
netlists, whose cell models sign-off builds from Liberty. A one-cell
run then showed the harness at fault: in Verilator the kit's
``sg13g2_dfrbp_1`` model never took ``D`` (``Q`` stayed 0 over two
clock edges after ``D`` rose), so no flop of a netlist works there. The
attempt says nothing about the design or the rewrites.

