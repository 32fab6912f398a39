Top clock trunks
================

The top's first clock trees, flow variant ``freeze``, with the routed
partition's views of the same variant. Every figure here is at the slow
corner with placement parasitics after the tree stage's own repair, read
with ``flow/lmr_top`` settings on ``4_cts.odb``. "Registers" counts every
register clock pin of the top and the partitions' clock pins.

Stock tree builder
------------------

The first tree used the partition's settings (clusters of 8 in 60 um, a
buffer every 100 um). The builder puts the partitions and SRAMs on one
macro tree, the registers on a second, and each clock gate's output on its
own, and balances them against each other from the partitions' clock tree
paths. The latest register's clock path::

   clk (in)                                  0.140
   delaybuf_119_clk ... delaybuf_130_clk     12 x 0.105    1.483
   clkbuf_regs_0_clk ... clkbuf_6_21__f_clk_regs             3.343
   wire25061/X (sg13g2_buf_16)               0.497          3.840
   wire25060/X (sg13g2_buf_16)               0.450          4.290
   clkbuf_leaf_39_clk_regs/X (sg13g2_buf_16) 0.798          5.088

Thirty buffers of about 0.125 ns cross the 8.2 mm strip, the H-tree's taps
land where the strip has no registers, and the long leaf wires get repair
buffers of half a nanosecond each. A buffer every 400 um removed most of the
stages but not the spread.

.. list-table::
   :header-rows: 1

   * - tree
     - registers, mean (ns)
     - latest (ns)
     - 1% to 99% (ns)
     - setup (ns)
     - hold (ns)
   * - stock, a buffer every 100 um
     - 4.51
     - 5.58
     - 1.51
     - -0.64
     - -0.36
   * - stock, a buffer every 400 um
     - 3.93
     - 5.09
     - 1.62
     - -0.49
     - -0.53

Trunks
------

``flow/lmr_top/clock_trunk.tcl`` now builds a trunk for each clock before
the tree stage: a binary tree along the strip, 300 um up, from the port to
the strip's centre and then to 16 taps 515 um apart, with the same buffers
and wire on every path and a repeater at least every 520 um. Its four
second-level nodes stand under the partitions' centre columns, and each
partition's clock pin hangs from its node through a branch of its own. Each
register joins the tap nearest it along x: clock gates on the tap net,
registers and SRAMs on a net one buffer below. The tree builder grows only
the local trees under those nets and under each gate (``-clk_nets``).

With the trunks alone the registers' spread fell to 0.83 ns and setup to
-0.02 ns. The ring trunk started at its port, 900 um west of the centre, so
its east half had three more repeaters and the east partitions' ring pins
came 1.7 ns after the west ones; the trunk now reaches the centre first.

Balancing
---------

The local trees differ in depth with the number and spread of their
registers, so the taps' groups differed by 0.5 ns. After the tree,
``flow/lmr_top/clock_balance.tcl`` finds each register's trunk net, takes
the latest group's mean as the target, and puts whole buffers at the head
of every other group, of every partition pin (aimed at the target less the
view's insertion: 1.08 ns for ``clk``, 0.43 ns for ``ring_clk``) and of the
SRAM clock pins (0.1 ns ahead of it). Each pass counts buffers short of the
target with a smaller estimate of their delay, so no group passes it.

A first version delayed a tap net with everything below it, and so also the
register net that hangs from the tap: the groups overshot, the target rose
from 3.11 to 3.47 ns, and the tree stage's timing repair stopped at -1.08
ns. It was stopped, and the tap's register net is now left out of the tap's
delay.

Legalization and repair move the balance: the first round's buffers stand
stacked at their drivers, and once legalized the latest group came out 0.46
ns past the 3.11 ns target. A second round after legalization aimed at 3.57
ns. After the stage's SRAM step and timing repair the registers read:

.. list-table::
   :header-rows: 1

   * - tree
     - registers, median (ns)
     - 1% to 99% (ns)
     - latest (ns)
     - partition ``clk`` pins (ns)
     - setup (ns)
     - hold (ns)
   * - trunks, no balancing
     - 3.28 (mean)
     - 0.83
     - 3.77
     - 1.93 to 1.97
     - -0.02
     - -0.22
   * - trunks, two balancing rounds
     - 3.98
     - 3.82 to 4.77 (0.95)
     - 4.90
     - 2.68 to 2.79
     - -0.07
     - -0.29

The partitions' registers then sit at their pins plus 0.92 to 1.25 ns (the
view's clock tree paths), 3.6 to 4.0 ns, under the top's median. The top's
own spread of 0.95 ns stays above the 0.7 ns that the flat skew allows on
its own, before the partitions' share; the groups still differ by 0.5 ns
after balancing, because the stage's timing repair and the legalization of
the added buffers move the arrivals after the balancing has measured them.
The routed database goes on with this tree; the flat figures stand in the
run table and in ``signoff/pending``.
