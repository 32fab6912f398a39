LMR preview engine integration notes
====================================

The LMR preview engine is one block of the acquisition chip. The chip takes
``lmr_top`` as a hard macro, with the four ``lmr_part`` partitions already
merged into its layout. ``lmr_part`` is kept as a block of its own, with its
abstract and budgets, so that another top can reuse it. What the engine does
is in the LMR preview engine specification, and what is seen at its ports
and ring registers is in the LMR interface specification.

Unless another source is named, every figure below was read from run
``sram_window_6d08a82``, in which both levels gave SIGNOFF PASS in release
runs. That run kept the layout of run ``relayout_1ad63da`` (both levels laid
out at commit 0233e8d) and took the top's two ECO rounds again at commit
6d08a82. The second round now brings the event FIFO's clock pins into their
window. The partition, and the top's floorplan, pins, supply straps and
clock tree, are therefore those of ``relayout_1ad63da``. Figures that come
from the constraints or the specifications name those instead.

Outline and pins
----------------

The die is 8264.64 x 1735.02 um and the core runs from (11.52, 11.34) to
(8253.12, 1723.68) um. The four partitions stand in one row against the
core's north edge (y 362.88 to 1723.68 um), from ``u_part0`` at x = 11.52 um
to ``u_part3`` at x = 6222.72 um, 40 um apart. The 351.54 um logic strip
below them holds the top's logic and, against its south edge, the two event
FIFO macros and the crystal table.

Every signal pin sits on the die edge. Pin shapes are 0.20 x 0.72 um on
Metal2 (south edge) and 0.72 x 0.20 um on Metal3 (west and east edges). The
spans are those of the pin centres in the top's final database.

=====================  ================================================  =====  =========  =====  ======================
Group                  Ports                                             Side   Layer      Count  Span (um)
=====================  ================================================  =====  =========  =====  ======================
event                  ``evt_valid``, ``evt_ready``,                     west   Metal3     66     y 215.46 to 270.06
                       ``evt_data[63:0]``
drain                  ``drn_valid``, ``drn_ready``, ``drn_last``,       east   Metal3     67     y 54.18 to 298.62
                       ``drn_data[63:0]``
core clock and reset   ``clk``, ``rst_n``                                south  Metal2     2      x 4082.40 to 4083.36
ring                   ``ring_clk``, ``ring_rst_n``, ``ring_in[7:0]``,   south  Metal2     18     x 818.40 to 7203.36
                       ``ring_out[7:0]``
scan                   ``scan_en``, ``scan_mode``, ``scan_in[27:0]``,    south  Metal2     58     x 2.40 to 7194.72
                       ``scan_out[27:0]``
supply                 ``VDD``, ``VSS``                                  face   TopMetal2  29+29  straps across the core
=====================  ================================================  =====  =========  =====  ======================

``flow/lmr_top/pins.tcl`` fixes the regions: the event and drain pins stay
within the strip's height, ``clk`` and ``rst_n`` within 100 um of the south
edge's centre, and the ring and scan pins anywhere on the south edge.
Within a region the pin placer chooses the position, so the LEF of the
hand-off is the reference for exact positions.

The chip keeps clear of the whole outline on every layer:

* The top routes signals on Metal2 to TopMetal1 and its clock nets on
  Metal4 and Metal5. Sign-off found no net above TopMetal1 and 825.9 um of
  signal wire on TopMetal1 (run ``sram_window_6d08a82``).
* TopMetal1 power straps run up the strip and the channels, and Metal5
  straps cover the SRAMs.
* The partitions obstruct Metal1 to TopMetal1 over their whole core.
* TopMetal2 carries the block's own supply straps across the whole core
  (next section).

Cells and rows stay inside the core, 11.52 um in from the west and east
edges and 11.34 um from the south and north edges. In that margin lie only
the pins, the wires into them and the ends of the supply straps, so a
neighbouring block may abut the outline. We have not run the kit's DRC on
the block with a neighbour abutted.

Power connection
----------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The
SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` inside the block.
The supply pins are the top's TopMetal2 straps (``flow/lmr_top/pdn.tcl``):

* 29 ``VSS`` and 29 ``VDD`` straps, horizontal, 4.0 um wide, 4.0 um apart,
  at a pitch of 60.0 um, each running the core's full width from x = 11.52
  to 8253.12 um.
* ``VSS`` straps centred at y = 21.34 + 60k um and ``VDD`` straps at
  y = 29.34 + 60k um, for k = 0 to 28.

Below them, TopMetal1 straps (2.2 um wide, pitch 75.6 um) feed the strip's
rails, and the TopMetal2 straps drop onto each partition's own TopMetal1
straps, which are the partition's supply pins. TopMetal2 is the kit's top
metal, so the chip cannot reach the straps from above. It feeds them at
their west and east ends on TopMetal2, where they stop 11.52 um inside the
outline. A chip grid of horizontal TopMetal2 straps at the same pitch and
offset can run straight into them.

The 3% static IR limit is split evenly between the levels (Timing and power
budgets, Static IR drop). Measured drops:

=========================  =======  =======  =======  =======================================================
Level                      Limit    VDD      VSS      Source
=========================  =======  =======  =======  =======================================================
partition                  1.5%     0.066%   0.072%   sign-off ``lmr_part``
top                        1.5%     1.084%   1.078%   sign-off ``lmr_top``
sum                        3.0%     1.149%   1.150%   the two rows added
=========================  =======  =======  =======  =======================================================

The analysis is static, at the power that each level draws on the
testbench's workload run at the typical corner, with each partition counted
at its own 19.23 mW and glitch power left out (sign-off ``power``). The
top's analysis feeds each supply net only at both ends of every TopMetal2
strap, 2 um inside each end (x = 13.52 and 8251.12 um), as the chip will
feed them, so the drop along the straps is part of the top's figure. The
figure needs both ends of every strap fed. The drop in the chip's grid and
package is not in these figures and falls to the chip's own budget. The
top's worst drops lie in the middle of the strip, farthest from both feeds,
at ``clock_balance_148`` (3424, 204) um on ``VDD`` and at
``clkbuf_leaf_2_clk_trunk_net_51`` (3325, 178) um on ``VSS``. The top's row
comes from the top's release sign-off in run ``sram_window_6d08a82``, and
``make check-levels`` gave the same sums on that run.

Clock insertion
---------------

The port budgets of both levels count from the mean clock arrival at the
level's own registers (Timing and power budgets, Partition port budgets).
The coincidence processor and the host link are built to the same
insertion, so the chip brings their register clocks to the mean arrivals
below, counted from the edge at our ``clk`` and ``ring_clk`` ports. Any
difference comes out of the port budgets of the next section. The figures
are taken with the constraints' ``sg13g2_buf_4`` driving each clock port and
5% derates.

==============================================  ===============  ===============  ===============  ====================
Figure (ns)                                     slow             typical          fast             Source
==============================================  ===============  ===============  ===============  ====================
``clk``, mean at the top's registers            2.822            1.836            1.273            sign-off ``lmr_top``
``clk``, top's port registers about that mean   0.211            0.134            0.100            sign-off ``lmr_top``
``clk``, insertion over all 16,502 sinks        2.480 to 3.309   1.612 to 2.176   1.112 to 1.535   flat timing
``clk``, flat skew                              0.540            0.375            0.292            flat timing
``ring_clk``, mean at the top's registers       3.789            2.520            1.782            sign-off ``lmr_top``
``ring_clk``, port registers about that mean    0.275            0.195            0.141            sign-off ``lmr_top``
``ring_clk``, insertion over all 840 sinks      3.331 to 4.046   2.201 to 2.722   1.551 to 1.926   flat timing
``ring_clk``, flat skew                         0.346            0.276            0.201            flat timing
==============================================  ===============  ===============  ===============  ====================

All rows are from run ``sram_window_6d08a82``, from the top's release
sign-off and from ``make flat-timing`` on ``base_eco2``, and are the same
in every mode. Insertion runs from the earliest early arrival to the latest
late one. The limits are 5.1 ns of insertion and 0.7 ns of skew.

In the flat run the partitions' registers sit at a mean of 3.054 ns on
``clk`` at the slow corner, 0.233 ns after the top's, more than the 0.2 ns
offset that the budgets allow between the levels. The partitions differ.
``u_part0`` and ``u_part1`` sit at 3.107 and 3.109 ns, about 0.29 ns after
the top's mean, and ``u_part2`` and ``u_part3`` at 3.036 and 2.966 ns. We
read these means from the clock arrivals that flat timing lists for every
register (``latency.txt``, the midpoint of early and late), and no check
holds them. Flat timing times every crossing with the real arrivals and
passed.

Port budgets
------------

The top's constraints (``constraints/lmr_top``, one file per mode) and its
sign-off limits state the same budgets. Delays count from the mean arrival
above.

=====================================  ============  ============  ============  ==============
Ports                                  Clock         Input (ns)    Output (ns)   Modes
=====================================  ============  ============  ============  ==============
``evt_valid``, ``evt_data``            ``clk``       4.3 / 0.0                   all
``evt_ready``                          ``clk``                     4.3 / 0.0     all
``drn_ready``                          ``clk``       5.2 / 0.0                   all
``drn_valid``, ``drn_data``,           ``clk``                     5.2 / 0.0     all
``drn_last``
``ring_in`` / ``ring_out``             ``ring_clk``  16.0 / 0.0    16.0 / 0.0    all
``scan_in`` / ``scan_out``             see below     16.0 / 0.0    16.0 / 0.0    ``shift``
=====================================  ============  ============  ============  ==============

Each pair is the ``-max`` and ``-min`` delay, so the chip's side of an
event input takes at most 4.3 ns from its clock to our pin, and the block
meets hold with no delay outside. The block assumes:

* An ``sg13g2_buf_4`` driving every input, clocks included, and 10 fF on
  every output, with a fanout of at most 8.
* Clock uncertainty of 0.3 ns for setup and 0.05 ns for hold, and 5% early
  and late derates on cells and nets.
* ``scan_en`` and ``scan_mode`` static (0 in ``func`` and ``bist``, 1 in
  ``shift``), with no budget.
* ``rst_n`` and ``ring_rst_n`` asynchronous, each held to 10 ns from the
  port without clock latency and with no hold check.

In ``shift`` the scan inputs that open a chain of ``ring_clk`` flops
(``scan_in[11]``, ``[15]``, ``[19]``, ``[23]`` and ``[27]``) are timed on
``ring_clk``, and the other scan inputs and every scan output on ``clk``. In
``func`` and ``bist`` the scan data ports carry nothing, and the
constraints cut them with a written exception on those ports alone.

Resets
------

=================  ============  =============  ==========================================================
Reset              Domain        Minimum low    Released through
=================  ============  =============  ==========================================================
``rst_n``          ``clk``       20 ns          the top's ``lmr_reset_sync``, then a flop per partition
                                                and each partition's own ``lmr_reset_sync``
``ring_rst_n``     ``ring_clk``  80 ns          the top's ``lmr_reset_sync`` for its own station, and
                                                each partition's own ``lmr_reset_sync``
=================  ============  =============  ==========================================================

Both resets are active low, assert asynchronously and are released through
two flops in their own domain (LMR preview engine specification, Reset
lengths). The minimum is two cycles of the reset's own clock, so that clock
must run while the reset is low. The chip needs no timing between a reset's
release and the clocks.

* No order is required. Each reset may be applied alone, and the LMR
  interface specification (Where requests meet) states what a core reset
  alone and a ring reset alone do.
* At power-up we hold both low with both clocks running for at least their
  minimums and release them in either order.
* ``evt_ready`` stays low until at most the fourth rising ``clk`` edge after
  ``rst_n`` rises, and each partition clears its banks (1024 cycles plus a
  few) before it takes work. Events then wait in the FIFO until the host sets
  ``COMMAND.TABLE_VALID``.
* After ``ring_rst_n`` rises, a station takes frames from the third
  ``ring_clk`` edge on. The host sends idle bytes while ``ring_rst_n`` is low
  and for two cycles after.
* ``CONTROL.PART_RESET`` resets single partitions from the ring.
* With ``scan_mode`` high the synchronizers pass the reset port straight
  through, and every partition's ``rst_n`` comes from ``rst_n`` directly
  (``rtl/lmr_reset_sync.sv``, ``rtl/lmr_top.sv``), so the tester drives
  reset itself.

Scan and memory BIST
--------------------

=============  =====  ===================================================================
Pin            Dir    Use
=============  =====  ===================================================================
``scan_mode``  in     test mode, high in ``shift`` and low in ``func`` and ``bist``
``scan_en``    in     shift enable, and the test enable of every clock gate
``scan_in``    in     28 chain inputs: 0 to 11 the top's own chains, 12 to 15 ``u_part0``
                      and so on up to 24 to 27 ``u_part3``
``scan_out``   out    28 chain outputs, numbered as ``scan_in``
=============  =====  ===================================================================

Every flop is a scan flop. The top holds 7,338 flops in 12 chains and each
partition 2,472 in 4, and the 28 chains hold 611 to 618 flops (the chain
reports of both levels, which ``make check-levels`` reads). The tester drives ``clk`` and
``ring_clk`` in phase at 40 ns in shift. The last chain of each level opens
with that level's ``ring_clk`` flops and passes to its ``clk`` flops through
one lockup latch, so every chain ends on a ``clk`` flop. The shift
simulation of the routed netlists passed through all 28 chains (``make
scan-shift-top``, run ``sram_window_6d08a82``). We hand over no test
patterns beyond it.

Memory BIST needs no pins of its own. It runs in mode ``bist``, whose
constraints are those of ``func``, with ``scan_en`` and ``scan_mode`` low
and ``clk`` at 100 MHz. One broadcast write of ``COMMAND.BIST`` on the ring
starts March C- on all 19 macros, and each station reports ``BIST_DONE``
and one pass bit per macro in its ``STATUS`` (LMR interface specification,
Ring). The whole run takes 10,528 ``clk`` cycles against a limit of 50,000
(testbench run ``bist``, sign-off ``bench``, run ``sram_window_6d08a82``).
``evt_ready`` is low from the command's arrival in the core until the run
ends. Afterwards the FIFO and the image are empty and the crystal table is
invalid until it is loaded again.

Ring sequences for test modes
-----------------------------

The host drives the test modes through the ring and a few pins. A frame is
six bytes, addressed to one station by hop count (the top is hop 0,
``u_part0`` to ``u_part3`` are hops 1 to 4) or to all of them by broadcast,
and it returns at ``ring_out`` six cycles after it entered (LMR interface
specification, Frames).

The four sequences stand cycle by cycle in ``doc/ring_sequences.txt``.
The file is generated by ``scripts/ring_sequences.py`` from the interface
specification and is not edited by hand. ``make ring-sequences`` generates a
fresh copy and fails if it differs from the committed file. The chip team
writes its tester program from this file line by line, so the sequence that
runs on the tester is the one that was replayed on the design. A changed
sequence is generated by the script and replayed again before it is used.

Line format
~~~~~~~~~~~

A sequence runs from ``sequence NAME`` to ``end NAME``. Every other line is a
comment (``#``) or a numbered step. A cycle is one ``ring_clk`` period from
one rising edge to the next. The host drives ``ring_in`` and the pins within
16 ns of the rising edge that opens the cycle and strobes ``ring_out`` from
24 ns after it up to the next rising edge. Bytes are hexadecimal, and ``--``
on ``ring_out`` is don't care.

===========================  ==========================================================================
Step                         Meaning
===========================  ==========================================================================
``clocks func``              ``clk`` at 10 ns and ``ring_clk`` at 40 ns, asynchronous
``clocks shift``             ``clk`` and ``ring_clk`` at 40 ns, in phase
``pin NAME LEVEL``           the pin takes ``LEVEL`` from the next cycle on
``cycle IN OUT``             one cycle, ``IN`` on ``ring_in`` and ``OUT`` expected on ``ring_out``
``repeat COUNT IN OUT``      ``COUNT`` such cycles
``loop MAX``                 the steps up to the next ``until`` form the body of a loop
``until S&MM=VV ...``        leave the loop after a pass in which the ``ring_out`` byte of every step
                             ``S``, ANDed with ``MM``, equals ``VV``, and fail after ``MAX`` passes
===========================  ==========================================================================

``evt_valid`` stays low and ``evt_data`` is free. ``scan_in`` is free while
``scan_en`` is high and low otherwise. Unlisted bits of a register are
expected as zero. The BIST sequence opens as follows:

.. code-block:: text

   sequence bist
   # memory BIST on all 19 macros from one broadcast, then every station's pass bits
   # at most 11532 ring_clk cycles (461.3 us)
       1 clocks func
       2 pin scan_mode 0
       3 pin scan_en 0
       4 pin evt_valid 0
       5 pin drn_ready 1
   # both resets, then the clear pass
       6 pin rst_n 0
       7 pin ring_rst_n 0
       8 repeat 4 00 --
       9 pin rst_n 1
      10 pin ring_rst_n 1
      11 repeat 400 00 00
   # identity of every station
      12 cycle 80 00  # ID, hop 0
      13 cycle 00 00
      14 cycle 00 00
      15 cycle 00 00
      16 cycle 00 00
      17 cycle 00 00
      18 cycle 00 9B  # ID, hop 0 back

The read's header returns at step 18 with its hop count lowered by five
(0x80 becomes 0x9B). Its address and the four ``ID`` bytes follow it while
the host already sends the next frame.

The sequences
~~~~~~~~~~~~~

Each sequence starts from a reset of both domains and can be run alone. It
sets the function clocks, holds ``scan_mode``, ``scan_en`` and
``evt_valid`` low and ``drn_ready`` high, holds both resets low for four
``ring_clk`` cycles and then waits 400 cycles, which covers the partitions'
clear pass. It then reads ``ID`` at every station. After a command the
sequences leave at least 32 idle cycles before the first ``STATUS`` read
(LMR interface specification, Frames).

* ``bist`` writes ``COMMAND.BIST`` once as a broadcast, which starts March
  C- on all 19 macros. It then reads ``STATUS`` at all five stations in a
  loop, until every station shows ``BIST_DONE`` set and ``BIST_BUSY``
  clear, with at most 250 passes. A last read expects each station's
  ``STATUS`` to hold ``BIST_DONE`` and its pass bits and nothing else
  (``PASS_FIFO0``, ``PASS_FIFO1`` and ``PASS_TABLE`` at the top, the four
  ``PASS_BANK`` bits at each partition).
* ``scan`` takes the block into scan shift, shifts for 640 cycles (the
  longest chain holds 618 flops) and returns it to function. After the
  return every station answers its ``ID`` and reads ``STATUS`` as zero. The
  order of the pins is given below.
* ``table`` writes ``TABLE_ADDR`` to zero and then 16 entries through
  ``TABLE_DATA``. A read of ``TABLE_ADDR`` expects 16, because the address
  increments with each entry. It then writes ``COMMAND.TABLE_VALID`` and
  expects ``STATUS.TABLE_VALID`` set.
* ``drain`` writes ``COMMAND.DRAIN`` to the top and expects
  ``STATUS.DRAIN_BUSY`` set. It reads the top's ``STATUS`` in a loop until
  ``DRAIN_BUSY`` is clear, with at most 400 passes. A last read expects
  ``STATUS`` to be zero at every station. ``drn_ready`` stays high, and the
  image, empty after the reset, leaves as 8,192 beats of zeros.

The scan sequence changes the pins in this order:

1. Entry. Both resets go low, in function mode. The tester changes to the
   shift clocks (``clk`` and ``ring_clk`` at 40 ns, in phase) and raises
   ``scan_mode``. Both resets then rise, and ``scan_en`` rises after them
   for the shift.
2. Return. ``scan_en`` falls, and both resets go low while ``scan_mode`` is
   still high. ``scan_mode`` then falls and the function clocks resume.
   Both resets stay low for four ``ring_clk`` cycles with those clocks
   running, then rise. The sequence again waits 400 cycles for the clear
   pass before it uses the block.

The shift may write any SRAM and the return resets the core, so the
crystal table is loaded again after scan (LMR interface specification, Scan
entry and return to function).

Lengths and replay
~~~~~~~~~~~~~~~~~~

``make ring-replay`` replays the file on the RTL in Verilator, twice, at
two phases and ratios of the asynchronous clocks. ``make
ring-replay-netlist`` replays it in Icarus on the routed netlists, the top
after its last ECO round with the partition's netlist in all four
instances. Both check every expected ``ring_out`` byte and each sequence's
outcome from the decoded frames and the ports: the pass bits, the entries
written into the table macro, the 8,192 drain beats with ``drn_last`` on
the last, and the ``ID`` and ``STATUS`` answers after scan. ``make test-ring-replay``
holds the failing cases: a wrong expected byte, a BIST loop cut to five
passes and a table sequence without ``TABLE_VALID`` must each fail.

The replays ended in RING REPLAY PASS on the RTL and on the routed
netlists of run ``sram_window_6d08a82``, with these lengths:

=========  ===============  =====  ======================================================  ================
Sequence   ring_clk cycles  Polls  Other figures                                           Bound in file
=========  ===============  =====  ======================================================  ================
``bist``   3,128            59     12,524 ``clk`` cycles, 10,708 of them from the BIST     11,532
                                   command to the last pass bits, against the
                                   specification's 50,000
``scan``   1,594                   640 shift cycles, ``scan_out`` changing in 415 of       1,594
                                   them on the netlists (the RTL has no chains)
``table``  668                     16 entries                                              668
``drain``  2,570            169    8,192 beats                                             5,342
=========  ===============  =====  ======================================================  ================

The ``ring_clk`` cycles and polls were the same in every replay, and the
``clk`` cycles are those of the netlist replay. The bound is the length
with every loop at its largest number of passes, as the file gives it in
each sequence's header. For ``bist`` it is 46,128 ``clk`` cycles, and the
script refuses a BIST sequence whose bound exceeds the 50,000-cycle limit,
so even the longest poll keeps the whole sequence, resets included, inside
it.

Reusing ``lmr_part``
--------------------

The partition's abstract is ``lmr_part.lef``, a ``CLASS BLOCK`` of
2030.40 x 1360.80 um (run ``relayout_1ad63da``, as every figure of this
section):

* Every signal pin on the south edge in Metal4, from x = 707.04 to
  1323.36 um, inside the centre column between the west and east banks.
* 27 ``VDD`` and 27 ``VSS`` TopMetal1 straps as supply pins, vertical,
  2.2 um wide, pitch 75.6 um, from y = 11.12 to 1349.68 um (``VDD``) and
  10.71 to 1350.09 um (``VSS``).
* Obstructions on Metal1 to TopMetal1 over x = 11.52 to 2018.88 um and
  y = 0 to 1350.09 um, so TopMetal2 stays free for the parent's straps.
* No antenna data, so the parent puts a diode under each partition input
  and beside each gate that a partition drives, as
  ``flow/lmr_top/partition_antennas.tcl`` does.

The Liberty views are written by ``flow/common/abstract.tcl`` from the
routed database and its extracted parasitics, one corner a session
(``make lmr_part-views``). With two corners loaded in one session the fast
view takes the slow clock-to-output and hides hold misses at the parent.
Each view has its own library name, so a parent reads them as separate
libraries. Inputs carry their setup and hold arcs against ``clk`` and
outputs their clock-to-output arcs, with the partition's tree inside them.

=========  ======================  ============  ===================  ===================
Corner     File                    Condition     ``clk`` tree (ns)    ``ring_clk`` (ns)
=========  ======================  ============  ===================  ===================
slow       ``lmr_part_slow.lib``   1.08 V 125 C  0.832 to 1.228       0.399 to 0.462
typical    ``lmr_part_typ.lib``    1.20 V 25 C   0.558 to 0.827       0.264 to 0.314
fast       ``lmr_part_fast.lib``   1.32 V -40 C  0.400 to 0.607       0.191 to 0.231
=========  ======================  ============  ===================  ===================

The tree columns are the views' shortest and longest clock tree paths on a
rising edge. A parent brings each partition's clock pin to its own register
target less the midpoint of these paths (LMR preview engine specification,
Clock trees). The partition's sign-off reads a mean ``clk`` arrival of
1.447 ns at its registers at the slow corner, with its port registers
within 0.103 ns of it in ``func`` and ``bist`` (sign-off ``lmr_part``).

Each crossing between the levels is one register-to-register cycle. The
partition keeps 4.0 ns of each ``clk`` crossing and the parent 5.0 ns, with
0.7 ns of flat skew taken on the far side at each level (Timing and power
budgets, Partition port budgets). The partition's constraints and sign-off
limits state:

==========================================================  ============  =============  =============  =======
Ports                                                       Clock         Input (ns)     Output (ns)    Modes
==========================================================  ============  =============  =============  =======
``desc_valid``, ``desc_last``, ``desc_data``,               ``clk``       5.7 / -0.30                   all
``drn_start``, ``drn_credit``
``desc_credit``, ``drn_valid``, ``drn_data``, ``drn_last``  ``clk``                      5.7 / -0.35    all
``ring_in`` / ``ring_out``                                  ``ring_clk``  23.7 / -0.30   23.7 / -0.35   all
``scan_in[2:0]`` / ``scan_out``                             ``clk``       23.7 / -0.30   23.7 / -0.35   shift
``scan_in[3]``                                              ``ring_clk``  23.7 / -0.30                  shift
==========================================================  ============  =============  =============  =======

The parent puts the complementary delays on each partition's input pins
(4.7 / -0.35 ns on ``clk``, 16.7 / -0.35 ns on ``ring_in`` and the scan
inputs), as ``constraints/lmr_top`` does. The drivers and loads assumed are
those of the top. ``part_id``, ``rst_n`` and ``ring_rst_n`` are held to
10 ns without clock latency, and ``part_id`` is tied in the parent.

Hand-off views
--------------

``make handoff`` runs after ``make signoff`` and reads what it left. It
writes the top's LEF and Liberty views from the final database and collects
the rest in ``build/handoff`` from the routed results and the sign-off runs.
It never starts the physical flow, and it stops and names the missing files
when ``make signoff`` has not run (``make handoff-views`` does the same work
on existing results without that test).

======================================================  =========================================================
File                                                    Contents
======================================================  =========================================================
``lmr_top/lmr_top.gds``                                 the top's GDS, with the partitions' layout merged
``<level>/<level>.lef``                                 abstract of each level, the top's with each signal
                                                        pin's gate and diffusion areas
``<level>/<level>_{slow,typ,fast}.lib``                 timing views of each level, one corner a session
``<level>/<level>.v``, ``<level>/<level>.pg.v``         the netlists that sign-off wrote, without and with supply
``<level>/<level>_<corner>.spef``                       sign-off's parasitics at ``slow_1p08V_125C``,
                                                        ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
``constraints/<level>/{func,bist,shift}.sdc``           the constraints of each mode, in their folders
``MANIFEST``                                            file, bytes, sha256, run and source of every file
======================================================  =========================================================

The manifest refuses a file that is missing or empty, or that differs from
what sign-off judged, and the GDS check refuses a partition cell without
content (``make test-handoff`` holds its failing cases).

``make handoff`` ran on the layout of run ``sram_window_6d08a82`` after
its sign-off runs. It wrote 25 files, and the GDS check and the manifest
check passed, in 119 s.

Note that the SDCs source the sign-off command's ``/opt/signoff/sdc.tcl``
for ``at_mean_arrival``. A chip timing run without that file replaces the
reference by the mean arrivals given in Clock insertion.

Antennas
--------

The kit's SRAM views give a gate area at each input pin but no metal behind
it, so the router's antenna budget at an SRAM input leaves out the macro's
own metal, up to 82.8 of the ratio of 200 in the two-port macros and 122.0
in the single-port one (run ``antenna_strict``, a figure of the kit's
macros that was not measured again). The design therefore puts a diode
(``sg13g2_antennanp``, about 1.1 fF) beside every SRAM input pin on a net at
both levels, clock pins included. The final databases hold 1,264 of them in
each partition and 780 at the top. They go in after the repair at global
routing, because that repair counts a diode as a load and would split the
net for fanout. Sign-off passed antenna, DRC and LVS at the partition with
them, and at the top in run ``sram_window_6d08a82``.

The top's own pins face the same question from the chip's routing. Each top
port reaches exactly one standard cell inside the top and no partition or
SRAM pin, and each input also reaches its own diode. The router's antenna
repair left no diode on a port net. We read the table below with OpenROAD
from the top's final database of run ``sram_window_6d08a82``
(``lmr_top/base_eco2/6_final.odb``).

===========================  ==================================================================  ==========  ============
Ports                        Cell at the port net                                                Diode (um)  Top wire
===========================  ==================================================================  ==========  ============
every output                 driven by ``sg13g2_buf_8``, ``_4`` or ``_1``                        none        12 to 4921
``evt_valid``                ``sg13g2_buf_1`` gate                                               83          115
``evt_data``                 ``sg13g2_dlygate4sd3_1`` gate                                       19 to 94    33 to 337
``drn_ready``                ``sg13g2_buf_8`` gate                                               13          617
``ring_in``                  ``sg13g2_buf_1`` gate                                               13 to 38    17 to 354
``scan_in[11:0]``            ``sg13g2_buf_8`` gate (9), delay cell (2), ``sg13g2_buf_1`` (1)     296 to 307  413 to 2802
``scan_in[27:12]``           ``sg13g2_dlygate4sd3_1`` gate                                       17 to 21    16 to 29
``clk``, ``ring_clk``        ``sg13g2_buf_16`` gate                                              14 to 16    310 to 312
``rst_n``, ``ring_rst_n``    ``sg13g2_buf_1`` or ``sg13g2_buf_4`` gate                           13 to 14    15 to 359
``scan_en``, ``scan_mode``
===========================  ==================================================================  ==========  ============

The diode column is the distance from the pin's centre to the centre of the
port's diode, in x plus y. The top wire is the routed length in um of the
port's net, the branch to the diode included.

* Outputs are protected. The driving buffer's drain diffusion lies on the
  net, so the chip's wire always has a way to discharge.
* Every one of the 108 inputs has a diode (``sg13g2_antennanp``), placed at
  its pin just inside the core edge before the router fixes the wires
  (``flow/lmr_top/partition_antennas.tcl``, section INPUT PORTS). Where the
  core edge beside the pin is free, it stays 13 to 23 um from the pin (31
  inputs). Detailed placement moved the other 77, up to 38 um on
  ``ring_in``, 94 um on the event port and about 300 um on
  ``scan_in[11:0]``. Those twelve pins lie at the die's south-west corner
  beside the event FIFO's west half, and their diodes stand above the
  macro. On these inputs the chip's wire meets a diffusion only after that
  much of the top's own wire.
* The hand-off LEF gives each pin's gate and diffusion areas, the port
  diode's included (``flow/common/abstract_antenna.py``), so the chip's
  router counts them against its own wire. It puts the whole net's areas on
  the pin's own layer, wherever the diode stands.

Known weaknesses
----------------

* The top's setup slack is +0.076 ns at the slow corner in run
  ``sram_window_6d08a82``. Every one of the worst paths starts at the
  descriptor's phase counter (``u_descriptor.phase``). They end at the
  line-of-response unit vector, the time-of-flight clock gate and point,
  the shared multipliers and the FIFO's ``evt_ready`` register. In an
  earlier layout the worst paths started at the kernel configuration
  registers (``u_ctrl.ker_b``) beside the ring station. Holding those
  registers beside the multipliers during global placement
  (``KER_ANCHOR=1``, run ``ker_anchor``) gave +0.059 ns in one build on
  other thread counts. One build does not establish the gain, so it is off
  by default and not in the released layout.
* The event FIFO's clock pins come 0.038 ns inside the late edge of their
  window at the fast corner, and 0.098 ns at the slow corner (flat timing,
  run ``sram_window_6d08a82``). Bank 3 of every partition comes 0.028 ns
  inside it at the fast corner.
* The flow's own reports count antenna diodes as fanout and list 21
  partition drivers over 8. Sign-off does not count them and passes.
* The kit's extra DRC rules have not run on either level's layout, since a
  release run leaves them out above 10,000 cells. The main rules passed at
  both levels.
* The SRAM clock tuning estimates the whole level again for every trial.
  The whole tree stages took 36.7 minutes in the partition and 33.7 in the
  top (run ``relayout_1ad63da``). The tuning itself was last timed in run
  ``rebuild_2de9f84``, at about 15 and 25 minutes.
* The hand-off constraints source the sign-off command's own ``sdc.tcl``
  (Hand-off views). The Liberty views of both levels are written from one
  extraction, the flow's, at every corner.
* Sign-off's mutant check leaves 2 of 30 and 2 of 20 alive at the partition,
  and 1 of 20 at the top in run ``sram_window_6d08a82``. The
  specification's test plan gives the reason for each. The BIST read-back mutants are caught only by the stuck-bit runs
  of ``make bench-extra``, which sign-off does not count.
* The port diodes of 77 inputs stand 28 to 307 um from their pins
  (Antennas).
* The partitions' mean ``clk`` arrivals lie 0.14 to 0.29 ns after the top's
  in run ``sram_window_6d08a82`` (Clock insertion), against the 0.2 ns offset of the budgets. The flat
  skew and flat timing, which the chip relies on, pass.
* We have not run the kit's DRC with a neighbour abutted
  (Outline and pins).
