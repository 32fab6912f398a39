Top to GDS
==========

``lmr_top`` at flow variant ``freeze``, on the partition's views of the same
variant, from its clock trunks (``runs/lmr_top_clock.rst``) to a routed,
filled database and a GDS that holds the four partitions. Eight to ten
threads on a shared machine.

.. image:: lmr_top_route.png

Scan
----

The first stitched placement held 7,227 flops, so three chains would have
held 2,409 each against the partition's 613. The top now has twelve chains
of its own (602 and 603 flops), ports 0 to 11, and ports 12 to 27 pass the
partitions' chains. Chain 11 opens with the 256 ``ring_clk`` flops behind
one lockup latch. ``make check-floorplan`` follows every chain through the
partitions and holds all 28 to within 10% (602 to 613). ``make
scan-shift-top`` shifted a pattern through all 28 chains of the routed
netlists::

   SCAN SHIFT PASS: 28 chains, lengths 602 602 602 603 602 602 602 603 602 602 602 603 613 613 613 613 613 613 613 613 613 613 613 613 613 613 613 613, lockup latch scan_lockup_11 in chain 11, u_part0/scan_lockup_3 in chain 15, u_part1/scan_lockup_3 in chain 19, u_part2/scan_lockup_3 in chain 23, u_part3/scan_lockup_3 in chain 27

Global route
------------

Before the router, ``flow/lmr_top/partition_antennas.tcl`` put a diode
under each partition input and beside each gate a partition drives::

   partition antennas: 640 diodes at partition inputs, 438 at gates driven by partitions

With the common layer deratings the router could not clear its overflow::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

All 77 overflowing tiles (109 tracks, 76 horizontal) lay between x = 1250
and 2000 um and y = 200 and 360 um: above the FIFO's east half, where the
macro blocks Metal1 to Metal3 and every bus from the FIFO and descriptor to
the three eastern partitions crosses with Metal3 left only 132 um. Metal3
derated by 0.3 left two tiles beside the ring station's status registers
one track short; Metal3 at 0.25 and Metal5 at 0.1 routed with no overflow.
Repair after global routing reached setup +0.009 ns and hold +0.007 ns,
with 288 hold endpoints inside their 0.15 ns margin (RSZ-0064).

Detailed route
--------------

The first detailed route took 2,856 s and ended with 0 violations (22,986,
3,327, 2,674, 82, 6, 6, 0 by iteration). The antenna check then found 64
violations; five rounds of diode repair, each with a detailed route of its
own, left 64, 11, 3, 1 and 0, and every round ended with 0 router
violations. The whole flow from synthesis took 9,116 s of stage time.

The first GDS merge stopped::

   [ERROR] LEF Cell 'lmr_part' has no matching GDS/OAS cell. Cell will be empty.

The partition's GDS is now among the top's ``ADDITIONAL_GDS``.

Flow figures
------------

From the flow's own final report, with its extraction at the slow corner
and its supply model; they are not sign-off's figures:

- Setup: worst slack +0.21 ns, no violation.
- Hold in the flow's constraints, where ``scan_en`` is free: -0.12 ns from
  ``scan_in[0]`` to the first flop of chain 0, -0.03 ns on a second path,
  and -0.04 ns into ``u_evt_fifo.u_fifo1.u_sram/B_CLK``'s data.
- Electrical: 20 violations. Diodes on nets that partition outputs drive see
  slews up to 3.50 ns against 2.51 ns, and the tree builder's first buffer
  under several taps and clock gates drives more than 8 loads.
- Static IR drop: worst 6.98% on VDD and 4.38% on VSS, against an average
  of 0.07% and 0.04%, so a few places of the grid carry it.
- Area: ``Design area 12355309 um^2 88% utilization``, partitions included.

Flat timing
-----------

``make flat-timing`` on both routed netlists, each partition copy with the
partition's sign-off SPEF and the top with the top's (nine sessions, 117 to
145 s each, every driver annotated). Its own lines at the slow corner::

   FAIL  func slow_1p08V_125C setup: worst -0.319 ns from u_ctrl.bist_state[0]$_DFFE_PN0P_/Q to u_broadcast.g_part[1].valid_q$_DFF_PN0_/D, total -3.394 ns over 31 endpoints
   PASS  func slow_1p08V_125C hold: worst 0.032 ns from u_evt_fifo.write_data[38]$_DFF_PN0_/Q to u_evt_fifo.u_fifo1.u_sram/B_DIN[6], total 0.000 ns over 0 endpoints
   PASS  func slow_1p08V_125C insertion clk: 16466 sinks, early 3.250 to late 4.569 ns (limit 5.1), latest u_broadcast.g_part[2].data_q[130]$_DFF_PN0_/CLK
   FAIL  func slow_1p08V_125C skew clk: 0.930 ns (limit 0.7) from 3.421 at u_part0/g_bank[1].u_pipe.u_bank.u_sram/B_BIST_CLK to 4.351 at u_broadcast.g_part[2].data_q[130]$_DFF_PN0_/CLK, late less early 1.319, report_clock_skew 1.959
   PASS  func slow_1p08V_125C skew ring_clk: 0.229 ns (limit 0.7) from 3.471 at ring_out[4]$_DFF_PN0_/CLK to 3.700 at u_part2/u_station.u_status_request_sync.first_stage$_DFF_PN0_/CLK, late less early 0.587, report_clock_skew 0.650
   PASS  func slow_1p08V_125C sram: 19 macros, worst 1.318 ns at u_part3/g_bank[2].u_pipe.u_bank.u_sram out_of (limit 0.5), 0 paths short

At the typical corner hold is -0.037 ns and the ``clk`` skew 0.712 ns; at
the fast corner hold is -0.054 ns over 3 to 5 endpoints, all FIFO write
data into ``u_evt_fifo.u_fifo1.u_sram``, and the skew 0.575 ns.

Reading of the paths: the setup misses end on the broadcast registers that
feed the partitions, and the latest ``clk`` sink is one of them
(``u_broadcast.g_part[2].data_q[130]`` at 4.35 ns). Sign-off's ``clocks``
check names the same register for the port-register skew (0.631 ns against
0.5 ns). These registers sit behind their own clock gates, and the
balancing levels only the mean of each tap's gated group, so a gate whose
tree is deeper than the rest of its group stays late; this has not been
checked gate by gate. Balancing each gate's output net as a group of its
own, and hold buffers on the FIFO's write data, are the next changes.

Sign-off
--------

``signoff run signoff/lmr_top.toml -j 8 -D variant=freeze`` was still
running when this was written. Finished by then: ``design``, ``size``,
``equiv``, ``bench``, ``antenna``, ``coverage``, ``placement``,
``gatesim``, ``power``, ``constrained``, ``exceptions``, ``sdc`` and
``macros`` passed; ``structure`` failed only on two pending rows that
nothing now fails under, which are removed; ``crossings`` found the 16 scan
feed-throughs to the partitions unlisted in function and BIST modes, which
now have a ``[[crossing]]`` entry (a crossings-only run then passed every
item but the stale pending row, also removed); ``clocks`` failed on port
register skew and one clock slew (``signoff/pending``).
