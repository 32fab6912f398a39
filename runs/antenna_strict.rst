Strict antenna check: SRAM input gates behind long same-layer wire
====================================================================

``make antenna-strict`` (``scripts/antenna_strict.py``) runs the kit's
antenna deck with two edits made at run time: every net is judged against
the ratio without a diode (Ant.b 200, Ant.d 20), and each metal counts only
while no diffusion has yet joined the net at that metal or below. The kit's
own deck reads a net as protected as soon as any diffusion joins it, on any
layer, and then allows 20,000. Sign-off's decks and the router's check both
passed the layouts below; this check was added this session, after the
closing notes on antennas at hardened partitions.

Its failing case (``make test-antenna-strict``, in CI): one gate on a
900 um2 Metal1 plate that reaches an antenna diode only through Metal2. The
kit's deck, run by hand on the case, gives no marker; the strict check
fails it at a ratio of 13,938.5 on Ant.b_Metal1 and every layer above.

Partition, release build of commit f64b942
------------------------------------------

Run on ``6_final.gds`` of flow variant ``base`` in a clean clone
(bit-identical, database, netlist, LEF and Liberty, to the ``make signoff``
build in ``runs/make_signoff_f64b942.rst``). The tool's lines::

    antenna strict: .../lmr_part/base/6_final.gds (lmr_part), 127 rules read, 96 marker(s)
      Ant.b_Metal2: 10
      Ant.b_Metal3: 14
      Ant.b_Metal4: 18
      Ant.b_Metal5: 18
      Ant.b_TopMetal1: 18
      Ant.b_TopMetal2: 18
      Ant.b_Metal2 ratio 247.2 gate (1705.65,1017.64;1705.65,1018.2;1705.78,1018.2;1705.78,1017.64)
    ANTENNA STRICT FAIL: 96 marker(s)

96 markers on 18 gates (a marker per layer from the first one over the
limit). 16 gates, two at each of eight places, lie inside bank 1's SRAM, 47 to
54 um above its pin edge, behind address and BIST address pins; their
ratios run from 200.1 to 247.2. The other two are the input pair of
``place5088`` (``sg13g2_buf_2`` on ``core_rst_n``) at 200.1.

.. image:: antenna_strict_part.png

Bank 1's pin edge (x 1600 to 1740 um, y 770 to 1030 um), Metal2 to Metal5,
with the gates that the check marks drawn as black squares. The thin
vertical Metal2 runs come up from the logic below into the address pins.

Diagnosis, read by hand (scripts not committed):

- A KLayout connectivity probe from the marked gate at (1705.7, 1017.9) um
  up to Metal2 finds 49.5 um2 of Metal2 from y = 791 to 1017 um and no
  diffusion: a 175 um Metal2 run into ``A_BIST_ADDR[8]`` whose driver
  (``place5313``, ``sg13g2_buf_4`` at y = 616 um) joins it only on Metal3.
- The router's check (``check_antennas -verbose`` on the same database)
  reads that pin's Metal2 at 175.34 against 200. It counts the routed wire
  over the pin's ``ANTENNAGATEAREA`` (0.20085 um2) but not the macro's own
  Metal2 behind the pin.
- The kit's SRAM alone, through the same edited deck with its threshold
  lowered to 30 to list every gate: the input gates within 60 um of the pin
  edge read up to 82.8 on their own for both two-port macros, and 122.0 for
  the single-port one. 175 of routed wire plus about 70 of the macro's own
  makes the 246 that the deck reads.
- ``core_rst_n`` into ``place5088/A``: the router reads 199.46 on Metal4
  against 200, the deck 200.1. The router's repair after detailed routing
  works to the exact ratio.

Fix tried: ``SRAM_ANTENNA_SHARE = 1``
-------------------------------------

``flow/common/sram_antenna_lef.py`` writes a run-time copy of each SRAM's
LEF with its gate areas scaled by (200 - internal) / 200 (0.586 for the
two-port macros, 0.39 for the single-port one), so that the router keeps its
own wire within what the macro leaves. Off by default: both levels must be
rebuilt and signed off with it before it becomes the flow.

Partition at flow variant ``antfix`` (the same commit's flow with
``SRAM_ANTENNA_SHARE=1``, 6 threads, in the clean clone):

.. list-table::
   :header-rows: 1

   * - figure
     - ``base`` (flow as committed)
     - ``antfix``
   * - strict antenna markers
     - 96 on 18 gates, worst 247.2
     - 8 on 2 gates (``place5088`` on ``core_rst_n``, 200.1)
   * - global-route diodes (two rounds)
     - 74 + 7
     - 76 + 7
   * - release sign-off (``signoff run --release``)
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - setup, slow corner (sign-off)
     - +0.646 ns
     - +0.758 ns
   * - hold, fast corner (sign-off)
     - +0.055 ns
     - +0.057 ns

Tried and taken back: one more antenna round after detailed routing at a
ratio margin of 10% (variant ``antfix2``, ``SRAM_ANTENNA_SHARE=1`` as
well). The round read no violation (``GRT-0012 Found 0 antenna
violations``), and the strict check still read ``place5088/A`` at 200.1 on
the same eight markers: the margin does not reach that cumulative-ratio
case. The knob was reverted.

Open: the top has not been built on ``antfix``, and the remaining buffer on
``core_rst_n`` needs a margin in the repair after detailed routing or a
diode of its own. Until both levels are rebuilt with the fix and pass, the
strict check fails and ``make signoff`` lists it as a failed step.

Withdrawn
---------

The strict check and the ``SRAM_ANTENNA_SHARE`` option were removed from the
repository after this run. The check judged a rule that sign-off's own decks
judge, from an edited copy of the kit's deck, and the option routed against
edited copies of the kit's SRAM views. Neither belongs in the project's
flow or checks, so ``make antenna-strict``, its failing case and CI step,
``flow/common/sram_antenna_lef.py`` and the README rows went with them.

The observation stands. The kit's SRAM views give a gate area at each input
pin but no metal behind it, so the router's antenna budget at an SRAM input
leaves out the macro's own metal. The margin is now designed in with the
kit's own cells: a diode beside every SRAM input pin at both levels, placed
by ``flow/common/sram_antennas.tcl`` before global routing (Specification,
Floorplan). Sign-off's antenna, DRC and LVS checks judge the result; the
figures above were not measured again.
