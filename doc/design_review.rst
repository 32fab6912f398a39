Design review
=============

The plan was reviewed twice before the RTL was written, each time by
readers who had no part in it and who worked concrete cases through it.
Every case below held for the plan as it was then. The specification
carries each fix, and the last column names the test or run that shows it.
Bench runs are those of the top-level testbench (``+test=NAME``). Rows O1
to O5 were found while the RTL and its testbench were written, by reading
and by failing runs, and were settled in the specification the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A descriptor-ready flag seen two cycles late lets the top send into a
       full partition buffer, overwriting an event.
     - serious
     - Two descriptor buffers and true credits, one ``desc_credit`` pulse per
       freed buffer, a counter per partition, initial credits after reset.
     - ``credits`` (full FIFO, after a drain, after a partition reset), and
       the ``LANES`` = 2 run
   * - R2
     - With the first rows' weights dropped, the first write comes at cycle
       13, so the 9-cycle figure cannot be seen.
     - serious
     - Every word travels to port B as a slot, written or not, and the
       latency is defined on the first row's slot.
     - first-slot latency probe, kept and dropped first rows
   * - R3
     - A separate coalescing queue never holds two entries, so its merge
       logic is dead.
     - serious
     - The queue is the window of updates in flight, merged by address
       compare and forwarding.
     - ``collisions`` (same words one and two cycles apart, saturation)
   * - R4
     - FIFO port roles opposite to the BIST's leave the functional read
       port untested.
     - serious
     - Every two-port macro reads on A and writes on B in function and BIST.
     - stuck-bit BIST run, exactly one macro fails
   * - R5
     - Taking the SRAM clock later raised input hold padding and cut read
       slack.
     - serious
     - The SRAM clock may be taken up to 0.2 ns earlier, never later.
     - clock-tree run, SRAM pin arrival against the bank registers
   * - R6
     - BIST with traffic running swallowed events and left zero events in
       the FIFO and a zero table.
     - serious
     - Entry stops intake and the broadcast and waits for idle pipelines;
       FIFO events are discarded and counted, the table is marked invalid.
     - ``bist`` (started mid-traffic, then events after a table reload)
   * - R7
     - A table write between an event's two reads mixes old A with new B.
     - serious
     - Both reads in adjacent cycles, ring writes wait for a free cycle.
     - ``table`` (writes during full-rate traffic)
   * - R8
     - Hold padding left out the BIST pins, about 88 nets per bank.
     - minor
     - Shared BIST registers are padded once before they fan out.
     - clock-tree run, hold cells per bank
   * - R9
     - Top macros under ``u_part0``'s interface column left no room for its
       pin registers.
     - minor
     - Top macros go under bank columns only.
     - floorplan check in CI
   * - R10
     - The FIFO cannot cover a drain at the full event rate.
     - minor
     - The event port back-pressures during a drain and no event is lost.
     - ``workload`` (two drains at full rate, ``evt_ready`` low time)
   * - S1
     - Plain valid/ready across registered partition ports repeats or loses
       drain beats, and the banks are already cleared.
     - serious
     - The partition's drain output is credit-based (``drn_credit``), with a
       16-beat buffer per partition in the top.
     - ``workload`` with long ``drn_ready`` stalls
   * - S2
     - Nothing clears the banks after power-up or a core reset, so the first
       image starts from random counts.
     - serious
     - Each partition writes zero to every word after each core reset,
       before it returns credits or accepts ``drn_start``.
     - ``resets`` from a random start state, with the image compared
   * - S3
     - A stalled drain lets BIST overwrite the unsent image, and a drain
       during BIST streams from banks under test.
     - serious
     - BIST waits for the drain's last beat; ``drn_start`` during BIST waits
       for its end.
     - ``overlap`` and ``bist_order`` (BIST during a drain, a drain during
       BIST)
   * - S4
     - Events can use table entries that were never loaded, after BIST or
       power-up.
     - serious
     - The table is invalid after every core reset and BIST, and events
       wait in the FIFO until ``COMMAND.TABLE_VALID``.
     - ``bist`` and ``resets``
   * - S5
     - The partition had no port budgets, so a top and a partition could
       each take most of a crossing and both sign off.
     - serious
     - Setup and hold budgets per partition port group, counted from the
       mean clock arrival, derived in the budgets note and used at both
       levels.
     - partition sign-off port checks and the flat timing script
   * - O1
     - A BIST command during a drain, with events already in the descriptor
       pipeline: the top broadcast them after the drain into partitions
       whose march had begun, so the image was not empty after BIST.
     - serious
     - The top stops the broadcast when the command reaches its core and
       discards undelivered events with the FIFO's.
     - ``bist_order``
   * - O2
     - The top cannot see a partition's march, so a ``PART_RESET`` can land
       during it.
     - minor
     - Specified: the reset ends that partition's march, ``BIST_DONE``
       stays low, and the partition clears its banks.
     - ``bist_order``
   * - O3
     - A BIST addressed to one partition under a steady event backlog never
       finds the partition idle.
     - minor
     - Specified: the host stops events first; a broadcast BIST stops them
       itself.
     - ``overlap`` (partition BIST while idle)
   * - O4
     - The ring station holds one write during a core reset, and the
       specification promised every pending write.
     - minor
     - Specified: one held write per station, later ones dropped.
     - ring station unit test
   * - O5
     - The status snapshot between the clock domains has no reset, so a
       four-state simulation reads unknown status until a snapshot lands.
     - minor
     - Fixed: the ring reset clears the ring side of the snapshot, which
       settles the loop, and the first copy after it is skipped, so reads
       return zero until a snapshot taken after the reset lands. The core
       side stays unreset, so snapshots go on through a core reset.
     - four-state run
