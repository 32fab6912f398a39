Top closure: clock gate copies, per-gate balancing, fanout and ports
=====================================================================

Flow variant ``close`` of the top, from the placed database of variant
``freeze`` (same RTL, netlist and placement), with the routed partition's
views of variant ``freeze``. Commits c1a46ab (flow) and 133001d (sign-off
configuration).

What the first routed top showed
--------------------------------

The first whole sign-off run on the routed top (variant ``freeze``) was
stopped at the end of a session. Of the checks that had finished, two failed
and the flow's own final report showed a third problem:

- ``clocks``: port-register skew 0.631 ns at the slow corner against 0.5 ns,
  latest ``u_broadcast.g_part[2].data_q[130]`` at 4.351 ns against a mean of
  3.721 ns, and one clock pin at 166.9 ps of slew at the typical corner.
- The sign-off timing reports of that run (``timing/*/max_*.rpt``) listed the
  slews, loads and fanouts that ``electrical`` would judge: the ring hops
  between partitions at up to 3.91 ns of slew against 2.51 ns, the FIFO
  macro's data pins at 0.63 ns against 0.60 ns, a scan-out port buffer at
  1,398 fF against 1,200 fF, and 70 clock nets whose first tree buffer drove
  16 or 32 loads against the fanout limit of 8. Hold in shift mode was
  -0.037 ns typical and -0.054 ns fast, FIFO write data into its macro.
- The flow's own IR analysis read 6.98% worst drop on VDD.

Diagnosis
---------

Register clock arrivals of the routed top at the slow corner, read with
sign-off's extracted parasitics and grouped by the clock gate or trunk net
above each register (a script run by hand, not committed)::

   clk: 6976 register clock pins, 3.669 to 4.628 ns, mean 3.945 ns
   clk_trunk_net_35  u_broadcast.g_part[2].u_gate  n=132  mean 4.498  min 4.198  max 4.628
   clk_trunk_net_35  u_broadcast.g_part[3].u_gate  n=130  mean 4.335
   clk_trunk_net_51  (ungated)                     n=352  mean 4.271
   clk_trunk_net_35  u_drain.g_part[0].g_entry[*]  n=64 each, means 4.19 to 4.26
   clk_trunk_net_33  u_drain.g_part[1].g_entry[*]  n=64 each, means 3.73 to 3.74

- Each partition's broadcast registers lie along its 2 mm of input pins
  (x 4623 to 5753 um for ``g_part[2]``), all behind one clock gate on one
  tap. Its tree put 0.43 ns between them.
- The balancing step levelled whole taps, gates and all, by their mean. The
  drain entries' gates on a busy tap (``clk_trunk_net_35``) came 0.5 ns after
  those on a quiet one.
- Where a local tree spans few sinks in a thin strip, the tree builder left
  its intermediate levels unbuffered, so the root drove every leaf buffer.
- The ring hops run from one partition's ``ring_out`` pins to the next
  partition's ``ring_in`` pins, 2 mm along the strip, driven only by the
  partition's own port buffer. The top has no cell on that net that repair
  could size, and the diodes were added after the last repair.
- The IR reading: the strip's top VDD rail lies on the partitions' south
  edge, and the grid puts no via there (the via stack would reach into the
  partition). It has vias only in the three 40 um channels. The same run's
  sign-off ``ir`` step read 0.33% on VDD and 0.14% on VSS against the 1.5%
  limit (``build/signoff/lmr_top_freeze/ir``), so the rail stays as it is.
  Taking the row out (a y halo of 1 um under the partitions) needs a new
  floorplan. It is listed as a weakness, not done.

Fixes
-----

- ``flow/lmr_top/clock_trunk.tcl``: a clock gate whose registers lie under
  several taps is copied once for each further tap, with the same enable and
  test inputs. Each copy sits at the centre of its registers, on its tap's
  net. The run made 83 copies.
- ``flow/lmr_top/clock_fanout.tcl``: after the tree, every clock net with
  more than 8 loads is cut along x into groups of at most 8, each behind a
  buffer of its own. The run split 16 nets with 42 buffers.
- ``flow/lmr_top/clock_balance.tcl``: a group is now one clock gate's
  registers, delayed at the gate's clock pin, or a tap's ungated registers,
  delayed at their net. The run levelled 169 groups where 28 taps stood
  before.
- ``flow/lmr_top/partition_outputs.tcl``: each partition output with a load
  more than 100 um from its pin drives a ``sg13g2_buf_8`` placed 8 um below
  the pin. The run added 277.
- ``flow/lmr_top/routing_layers.tcl``: repair at global route keeps 40%
  margins on slew and capacitance, where 20% and 25% had let nets pass that
  came out over the limits after extraction.

Figures at the tree stage
-------------------------

Read with the same script on each variant's ``4_1_cts.odb`` (placement
parasitics, both corners loaded, latest of the two):

.. list-table::
   :header-rows: 1

   * - variant
     - register clock pins
     - earliest (ns)
     - latest (ns)
     - mean (ns)
   * - freeze
     - 6976
     - 3.761
     - 4.902
     - 4.086
   * - close
     - 6976
     - 2.920
     - 3.211
     - 3.108

The tree stage's timing repair then reported setup met and 3,263 hold
buffers (3,347 in ``freeze``), mostly on shift paths into the scan inputs.
At global route: no overflow, worst setup slack +0.04 ns and hold -0.059 ns within the
0.15 ns hold margin after repair, with the flow's constraints.

Routed, and sign-off on it
--------------------------

Detailed routing of variant ``close`` came out with 0 router and 0 antenna
violations after two antenna rounds (first pass 37 minutes, 8 threads).
Register clock arrivals at the slow corner with the flow's own extraction:
2.617 to 3.014 ns (0.40 ns), mean 2.860 ns, worst clock pin slew 83 ps; the
first routed top had 3.669 to 4.628 ns.

Sign-off run ``lmr_top_close`` on it (stopped once its misses were read):
``clocks`` passed (it failed only on the stale pending row), ``ir`` 0.26% VDD
and 0.11% VSS, and three misses:

- ``slack``: setup -0.359 ns at the slow corner (52 endpoints, the
  descriptor multipliers; a ``sg13g2_nand3_1`` drove 100 fF at 1.37 ns of
  slew), hold -0.022 ns fast at one partition input.
- ``electrical``: 8 pins over capacitance, 2 FIFO data pins over slew.
- ``routing``: one short per partition, the strip's top VDD rail reaching
  0.22 um into the partitions' Metal1 obstruction.
- ``lvs`` could not judge ``lmr_part`` until the partition's whole run had
  passed (it then did, run ``lmr_part_s4``).

Flat timing of variant ``close`` also showed 168 shift-mode hold misses on
functional ``clk`` to ``ring_clk`` crossings into D pins of the partitions'
ring stations (down to -0.41 ns); ``constraints/lmr_top/shift.sdc`` now cuts
their hold check (scan flops take SCD in shift mode), and the scan path's
own crossing, on SCD behind a lockup latch, keeps its check.

ECO (variant ``close_eco``)
---------------------------

``make lmr_top-eco`` (``flow/common/eco.tcl``): extraction as sign-off does
it (the kit's rules, capacitance times 1.12 and 0.88), which read the same
-0.359 ns before repair; ``repair_design`` (35 buffers, 5 resized),
``repair_timing`` (10 resized, 5 hold buffers) to 0.05 ns margins on that
extraction, the top VDD rail trimmed to its strip half under each partition
(``flow/lmr_top/eco.tcl``), 133 nets routed again, three antenna rounds, 0
router and 0 antenna violations. About 35 minutes with 8 threads.

Sign-off run ``lmr_top_close_eco`` (whole, with ``--record``), at this
record's commit:

.. list-table::
   :header-rows: 1

   * - check
     - before the ECO (``lmr_top_close``)
     - after (``lmr_top_close_eco``)
   * - setup, slow corner
     - -0.359 ns, 52 endpoints
     - -0.119 ns, 10 endpoints
   * - hold
     - -0.022 ns fast, 1 endpoint
     - met in every mode and corner
   * - capacitance pins over, slow
     - 8
     - 10 (``scan_out_buffer_8`` 1,398 fF; ECO buffers up to 387 fF of 300)
   * - slew pins over, slow
     - 2
     - 1 (0.602 ns of 0.595)
   * - routing shorts
     - 4
     - 0
   * - clocks, ir, lvs
     - pass, 0.26% / 0.11%, not judged
     - pass, 0.26% / 0.11%, pass

The ECO's repair judged the nets it made on wire-load estimates (EST-0027),
and those nets came out longer once routed: the remaining setup and
capacitance misses sit on them. The next round should repair on the routed
result again, or keep the scan-out buffer next to its port.

Flat timing (``make flat-timing``, top ``close_eco``, partition ``freeze``,
each with its sign-off parasitics): setup -0.119 ns slow (the same 10
endpoints), hold met (+0.068 ns fast), ``clk`` insertion 2.417 to 3.225 ns,
``clk`` skew 0.528 ns slow, 0.357 typical, 0.256 fast (limit 0.7; 0.930 on
the first routed top), ``ring_clk`` skew 0.089 ns, SRAM slack 1.318 ns.

.. image:: lmr_top_close.png
