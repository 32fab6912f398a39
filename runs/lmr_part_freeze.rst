Partition at the freeze candidate
=================================

Flow variant ``freeze`` of ``lmr_part``, from synthesis to GDS with eight
threads, after three changes against variant ``final``
(``runs/lmr_part_route.rst``):

- The ring station's status snapshot now clears its ring side on the ring
  reset and skips its first copy (review row O5), so the four-state run no
  longer reads unknown status.
- The bank clock pins are aimed against the mean of every register as well
  as their own pipeline, since sign-off measures them against the first. On
  ``final`` two bank pins came out 0.22 and 0.23 ns early after extraction.
- Hold is repaired with a margin of 0.15 ns instead of 0.10, since ``final``
  kept 0.02 ns of hold at the fast corner.

Flow
----

The whole flow took 22 minutes. Detailed routing ended with 0 violations,
and the antenna checks after it with 0 net and 0 pin violations. The core
holds 52% (``Design area 1395797 um^2 52% utilization``). The hold margin
cost 369 more delay cells (1,257 ``sg13g2_dlygate`` against 888).

The tree step's bank clock window, against the mean of every register
(1.634 ns at placement)::

   sram clock g_bank\[0\].u_pipe.u_bank.u_sram on delaynet_30_clk: -0.109 ns against its registers, -0.077 ns against every register
   sram clock g_bank\[1\].u_pipe.u_bank.u_sram on delaynet_29_clk: -0.165 ns against its registers, -0.144 ns against every register
   sram clock g_bank\[2\].u_pipe.u_bank.u_sram on delaynet_21_clk: -0.141 ns against its registers, -0.116 ns against every register
   sram clock g_bank\[3\].u_pipe.u_bank.u_sram on clknet_leaf_2_clk: -0.057 ns against its registers, -0.044 ns against every register

The views were written from ``6_final.odb`` and its SPEF, one corner a
session. Their ``clk`` pin gives 0.917 to 1.246 ns of clock tree path at the
slow corner, and ``ring_clk`` 0.406 to 0.449 ns.

Sign-off
--------

``signoff run signoff/lmr_part.toml -j 6 -D variant=freeze``, in its own
folder. Worst slack from its timing reports:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - setup, typical (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - func, bist
     - +0.646
     - +2.562
     - +0.223
     - +0.055
   * - shift
     - +5.527
     - +7.289
     - +0.223
     - +0.055

The run took 16,257 s, almost all of it in the last extra DRC deck. Its
closing line::

   SIGNOFF FAIL lmr_part (not signed off): 27 passed; failed: drc, record; not applicable: frozen, rebuilt, levels, goals, faults

Every check passed, among them ``clocks`` (the bank clock pins now within
their window), ``constrained`` (``scan_in[3]`` now timed on ``ring_clk``),
``slack``, ``ir``, ``lvs``, ``equiv``, ``gatesim`` and ``mutants``, except
these two:

- ``drc``: all decks came back with no marker; it failed only on the two
  pending rows that nothing failed under any more, which are removed::

     fail pending/rule/NW.*: nothing fails under the pending row lmr_part:drc:rule/NW.*: remove the row
     fail pending/*: nothing fails under the pending row lmr_part:drc: remove the row

- ``record``: ``runs/signoff.csv`` had no row for the partition. A run with
  ``--record`` writes it.

The N-well markers
------------------

The 6,667 N-well markers that stood against ``final`` (NW.d 6647, NW.c 12,
NW.f 8) came from the earlier ``route`` variant. Its extra DRC process was
still running when the ``final`` run emptied the shared folder, and it wrote
its report into it 18 minutes later. Run by hand with the same deck and
options, ``final``'s GDS and the kit's bank layout alone give no NW.c, NW.d
or NW.f marker. In ``route`` a row ran within 0.19 um of each bank's pin
edge, and its tie Activ lay 0.185 um inside the bank's N-well, which hangs
0.225 um below the outline; that row has been cut since ``final``, and the
nearest Activ of ours is now 3.6 um from the bank N-well. Each sign-off run
now gets a folder of its own.
