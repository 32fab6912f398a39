LMR preview engine specification
================================

The LMR preview engine turns list-mode coincidence events into a live
32x32x32 image with 4 mm voxels, on IHP SG13G2 at 100 MHz. The top level
``lmr_top`` reads the two crystals of each event from a coordinate table,
forms the line of response, places the most-likely point from the
time-of-flight difference and reduces a truncated 3D Gaussian to a quadratic
form over an 8x8x8 voxel cube. It broadcasts this kernel descriptor to four
identical hardened partitions ``lmr_part`` (instances ``u_part0`` to
``u_part3``). Each partition owns the voxels of one y and z parity, walks its
128 voxels of the cube, looks up a weight for each and scatter-adds the
weights into four two-port banks. The host reads the image as a
read-and-clear stream.

This document is the specification. What is seen at the ports and ring
registers, and every ordering rule, is in the LMR interface
specification. The reference model (``model/lmr_model.py``)
implements the arithmetic below bit for bit.

Sizes and names
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Image
     - 32 x 32 x 32 voxels, 16-bit saturating counts, voxel pitch 4 mm
   * - Kernel cube
     - 8 x 8 x 8 voxels, origin x even
   * - Partitions
     - 4, partition ``p`` owns ``y[0] = p[0]`` and ``z[0] = p[1]``
   * - Banks per partition
     - 4 x ``RM_IHPSG13_2P_1024x32_c2_bm_bist``, two voxels per word
   * - Event FIFO
     - 512 x 64 bits, 2 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - Crystal table
     - 512 x 32 bits, 1 x ``RM_IHPSG13_1P_512x32_c2_bm_bist``
   * - Clocks
     - ``clk`` 100 MHz core, ``ring_clk`` 25 MHz control ring, asynchronous
   * - Resets
     - ``rst_n`` core, ``ring_rst_n`` ring, active low, asynchronous assertion
   * - Modes
     - ``func`` (main), ``bist``, ``shift``
   * - Lanes
     - ``LANES`` = 4 word lanes per partition (2 to 4 allowed)
   * - Throughput
     - one event per 16 cycles at ``LANES`` = 4 (6.25 M events/s), 32 at 2

Fixed-point notation: ``Qm.n`` is a two's complement number with ``n``
fractional bits, ``UQm.n`` is unsigned. ``>>>`` is an arithmetic shift right,
which rounds toward minus infinity. No step below rounds in any other way.

Event format
------------

An event is one 64-bit word on ``evt_data``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 8:0
     - ``crystal_a``, table index of the first crystal
     - unsigned
   * - 15:9
     - reserved, ignored
     -
   * - 24:16
     - ``crystal_b``, table index of the second crystal
     - unsigned
   * - 31:25
     - reserved, ignored
     -
   * - 47:32
     - ``tof``, arrival time at crystal B minus arrival time at crystal A
     - Q16.0, 1 ps per LSB
   * - 63:48
     - reserved, ignored
     -

Crystal table
-------------

The table holds one 32-bit entry per crystal, written from the ring.
Coordinates are in voxel units, with the centre of voxel ``i`` at ``i``, so
the image spans -0.5 to 31.5 on each axis.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 9:0
     - x
     - Q7.3 voxels
   * - 19:10
     - y
     - Q7.3 voxels
   * - 29:20
     - z
     - Q7.3 voxels
   * - 31:30
     - reserved, ignored
     -

After a core reset and after memory BIST the table is marked invalid.
A core reset leaves the entries undefined, so the host loads the table
again before it sets ``COMMAND.TABLE_VALID``.
Events then stay in the FIFO until the host sets the table-valid flag
(``COMMAND.TABLE_VALID``, see the interface specification).

Line of response
----------------

For crystals ``A = (ax, ay, az)`` and ``B`` (Q7.3), the top forms

* the difference ``d = B - A``, three Q8.3 values (11 bits);
* the sum ``m = A + B``, three Q8.3 values, which is the midpoint in Q8.4.

An event with ``d = (0, 0, 0)`` is dropped and counted in
``DROP_COUNT.ZERO_LENGTH``.

Length by CORDIC vectoring
~~~~~~~~~~~~~~~~~~~~~~~~~~

The length ``L = |d|`` is found by two CORDIC vectoring passes of 12
iterations each. One pass on inputs ``(x, y)``, both non-negative, is::

    for i in 0 .. 11:
        if y >= 0:  x, y = x + (y >>> i), y - (x >>> i)
        else:       x, y = x - (y >>> i), y + (x >>> i)
    result = x

The inputs are scaled by 64 before the first pass. The gain of each pass,
``K = prod(sqrt(1 + 2^-2i), i = 0..11) = 1.646760``, is removed after the
pass by ``KINV = 39797``, which is ``round(2^16 / K)``::

    r1 = (pass(|dx| * 64, |dy| * 64) * KINV) >> 16
    L  = (pass(r1, |dz| * 64) * KINV) >> 16

``L`` is UQ8.9 voxels (17 bits, at most 113,401 LSB for the longest
possible line). Every intermediate value fits in 19 bits unsigned.

Unit vector
~~~~~~~~~~~

One reciprocal and three multiplies give the unit vector. ``L`` is first
normalized: ``n`` is the shift that puts ``Ln = L << n`` in
``[2^16, 2^17)`` (``n`` is 0 to 10 because ``L >= 64``). Then::

    R   = floor(2^33 / Ln)                # 17 or 18 bits, 2^16 < R <= 2^17
    u_c = (d_c * R) >>> (13 - n)          # for c in x, y, z

``u`` is Q1.14 (16 bits). Its length lies within 0.2% of 1 for lines of 8
voxels or more.

Most-likely point
~~~~~~~~~~~~~~~~~

The photon that reaches B later travelled further, so the annihilation lies
toward A by ``c * tof / 2`` (0.0374741 voxels per ps). With
``KTOF = 2456 = round(0.0374741 * 2^16)``::

    s   = (tof * KTOF) >>> 8              # Q12.8 voxels
    p_c = (m_c << 4) - ((s * u_c) >>> 14) # Q14.8 voxels

Cube origin
~~~~~~~~~~~

The nearest voxel is ``c = (p + 128) >>> 8`` on each axis. The cube origin
is::

    x0 = (cx - 4) & ~1                    # even
    y0 =  cy - 4
    z0 =  cz - 4

A cube whose origin on any axis is below -7 or above 31 lies wholly outside
the image. Such an event is dropped and counted in ``DROP_COUNT.OUTSIDE``.
Otherwise each origin fits in 7 signed bits, and the point's position
inside the cube, ``q = p - (o << 8)``, is UQ3.8 with ``3.5 <= qx < 5.5`` and
``3.5 <= qy, qz < 4.5``.

Kernel and quadratic form
-------------------------

The Gaussian's precision matrix is ``P = a I + b u u^T`` with
``a = 1 / s_short^2`` and ``b = 1 / s_long^2 - 1 / s_short^2``. The host
writes ``KER_A = 1 / s_short^2`` and ``KER_B = 1 / s_long^2`` as UQ4.12
values (16 bits). With ``b = KER_B - KER_A`` (Q5.12)::

    uu_rs = (u_r * u_s) >>> 14            # Q2.14, for rs in xx yy zz xy xz yz
    P_rr  = KER_A + ((b * uu_rr) >>> 14)  # Q.12
    P_rs  =          (b * uu_rs) >>> 14   # r != s

The weight of voxel ``(x0 + i, y0 + j, z0 + k)``, with local indices ``i``,
``j`` and ``k`` in 0 to 7, is ``exp(-Q/2)``, where ``Q`` is the quadratic
form in those indices::

    Q(i, j, k) = Axx i^2 + Ayy j^2 + Azz k^2 + Axy i j + Axz i k + Ayz j k
               + Bx i + By j + Bz k + C

The ten coefficients are Q12.12 values (24 bits)::

    Axx = P_xx    Ayy = P_yy    Azz = P_zz
    Axy = 2 P_xy  Axz = 2 P_xz  Ayz = 2 P_yz
    Bx  = -((2 P_xx qx + Axy qy + Axz qz) >>> 8)
    By  = -((Axy qx + 2 P_yy qy + Ayz qz) >>> 8)
    Bz  = -((Axz qx + Ayz qy + 2 P_zz qz) >>> 8)
    C   = (P_xx qx^2 + P_yy qy^2 + P_zz qz^2
           + Axy qx qy + Axz qx qz + Ayz qy qz) >>> 16

The sums inside ``Bx`` to ``Bz`` are formed exactly (Q.20) and those inside
``C`` exactly (Q.28, 44 bits) before the one shift. With ``KER_A`` and
``KER_B`` below 16 every coefficient fits in 24 bits.

Descriptor
----------

The descriptor crosses from the top to each partition in two 136-bit beats
on consecutive cycles, beat 0 with ``desc_last`` low and beat 1 with
``desc_last`` high. Reserved bits are sent as zero and ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Beat 0
     - Beat 1
   * - 23:0
     - ``C``
     - ``Ayy``
   * - 47:24
     - ``Bx``
     - ``Azz``
   * - 71:48
     - ``By``
     - ``Axy``
   * - 95:72
     - ``Bz``
     - ``Axz``
   * - 119:96
     - ``Axx``
     - ``Ayz``
   * - 126:120
     - ``x0`` (Q7.0)
     - ``z0`` (Q7.0)
   * - 133:127
     - ``y0`` (Q7.0)
     - ``THRESHOLD`` bits 6:0
   * - 134
     - reserved
     - ``THRESHOLD`` bit 7
   * - 135
     - reserved
     - reserved

Partition processing
--------------------

Rows
~~~~

Partition ``p`` (``part_id``) owns the voxels with ``y[0] = p[0]`` and
``z[0] = p[1]``. Of the cube's 64 rows along x it owns 16. Row ``r`` (0 to
15) has::

    j = 2 * r[1:0] + (p[0] ^ y0[0])
    k = 2 * r[3:2] + (p[1] ^ z0[0])

so rows are taken with ``k`` slowest. A row holds 8 voxels, ``i`` = 0 to 7,
in four words. Word ``w`` (0 to 3) holds ``x = x0 + 2w`` in bits 15:0 and
``x0 + 2w + 1`` in bits 31:16. Its x pair is ``xp = x0/2 + w``.

The partition evaluates ``Q`` exactly, as a signed integer in Q.12 wide
enough for every input (28 bits serve), by forward differencing along
rows and between rows. The value depends only on the coefficients, so any
order of evaluation gives the same ``Q``.

Weight
~~~~~~

The weight table is fixed. With ``n = Q >>> 10`` (``Q`` in quarters, and
``n = 0`` for negative ``Q``)::

    W[n] = round(255 * exp(-n / 8))       # n = 0 .. 63, W[n] = 0 for n >= 64

``W`` runs from 255 at ``n = 0`` down to 1 at ``n = 49`` and is 0 from
``n = 50`` on (``round`` takes halves up; the model holds the table). A voxel is
kept when ``W >= THRESHOLD`` and ``W > 0``, and when its x, y and z all lie
in 0 to 31. A voxel that is not kept adds nothing.

Banks and slots
~~~~~~~~~~~~~~~

The bank of x pair ``xp`` is ``xp[1:0]`` and its word address is
``{z[4:1], y[4:1], xp[3:2]}``. The four x pairs of a row fall in four
different banks because ``x0`` is even.

Every word of every row travels to its bank as a slot, kept voxels or
not. A slot carries the address and two 8-bit increments, and its write is
disabled when both increments are zero. A slot whose y, z or x pair lies
outside the image carries zero increments. With ``LANES`` = 4 a row's four
slots leave in one cycle, with ``LANES`` = 2 words 0 and 1 leave in one
cycle and words 2 and 3 in the next. An event therefore takes 16 cycles
(32 at ``LANES`` = 2), and events follow each other with no gap while
descriptors are buffered.

Scatter-add
~~~~~~~~~~~

Each bank has its own update pipeline. A slot reads its word on port A, the
read data goes straight into a register, and the new word is written on
port B::

    new[15:0]  = min(old[15:0]  + inc_lo, 0xFFFF)
    new[31:16] = min(old[31:16] + inc_hi, 0xFFFF)

Updates to one word are applied in slot order, each seeing the sum of the
one before. Three later writes can still be in flight when a slot reads
(the macro does not define a read and a write to one address in the same
edge), so the slot's address is compared with those three, and the newest
matching sum replaces the read data. Because all increments are
non-negative, the image after any set of events is the saturated sum of
their weights, whatever their order.

Latency
~~~~~~~

The first slot of an event (row 0, word 0, written or not) is presented at
its bank's port B within 9 cycles of the edge at which the partition's
input register takes beat 1. The schedule is receive 1, generator 2,
weight 1, read 1, access 1, add and write 1, which is 7.

Clear after reset
~~~~~~~~~~~~~~~~~

After each core reset a partition writes zero to all 1024 words of its
four banks, one word per bank per cycle, before it returns its two initial
descriptor credits and before it accepts ``drn_start``. The image is
therefore empty after every core reset.

Drain
-----

A drain streams the whole image to the host and clears it. It is started
by ``COMMAND.DRAIN`` on the ring. The top stops the broadcast after the
event in progress and sends ``drn_start`` to every partition. A partition
first finishes every descriptor it has accepted, then streams its 2048
beats. The top merges the four streams in raster order, x fastest, then y,
then z, four voxels per beat:

.. list-table::
   :header-rows: 1

   * - ``drn_data`` bits
     - 15:0
     - 31:16
     - 47:32
     - 63:48
   * - voxel
     - ``(4b, y, z)``
     - ``(4b+1, y, z)``
     - ``(4b+2, y, z)``
     - ``(4b+3, y, z)``

Beat ``b`` (0 to 7) of row ``(y, z)`` comes from partition
``{z[0], y[0]}``, whose banks ``2b[1:0]`` and ``2b[1:0] + 1`` hold it at the
same address. ``drn_last`` marks beat 8191. A partition reads a word on
port A and writes zero to it on port B one cycle later.

The partition's drain output is credit-based, because its inputs and
outputs are registered on both levels and plain valid/ready would repeat
or lose a beat. The top holds a 16-beat buffer per partition and grants
one ``drn_credit`` pulse per free entry. The partition sends one beat per
credit, and the top takes every beat. After the host has taken the last
beat the top resumes the broadcast. Events keep arriving into the FIFO
meanwhile, so at the full event rate ``evt_ready`` falls during a drain. No
accepted event is lost.

Memory BIST
-----------

Each level has one ``lmr_mbist`` controller that runs March C- on its
macros at 100 MHz: ``up(w0); up(r0,w1); up(r1,w0); down(r0,w1);
down(r1,w0); up(r0)`` with an all-zero and all-one background. Two-port
macros are read on port A and written on port B, as in function, and the
crystal table through its only port. A broadcast write of ``COMMAND.BIST``
on the ring starts all 19 macros.

On BIST entry the top stops taking new work and waits until its pipelines
are idle and no drain is in progress. A partition keeps taking descriptors
and starts its march once it is idle and no drain is in progress. The top stops the broadcast
as soon as the command reaches its core, which is before any partition sees
it, because the top's station is the first on the ring. It then discards
the events still in its FIFO and in its descriptor pipeline (counted in
``DISCARD_COUNT``), because the march overwrites the FIFO and the image
would otherwise take events after the partitions' march. A partition starts
its march once it has sent its last drain beat, since the beats it has sent
are already out of its banks. ``*_BIST_EN`` rises with no access in the cycle before and
after it, as the datasheet requires. March C- leaves every word zero. On
exit the FIFO is empty, the table is marked invalid and the image is
empty. Each controller reports done and one pass bit per macro in its
station's ``STATUS``.

Control ring
------------

The ring is an 8-bit path on ``ring_clk`` through one ``lmr_ring_station``
per level: ``ring_in``, the top's station (hop 0), ``u_part0`` to
``u_part3`` (hops 1 to 4), and a return register in the top that drives
``ring_out``. Each station delays the byte stream by one ``ring_clk``
cycle, so a frame appears at ``ring_out`` six cycles after it enters. The
frame format and the register map are in the interface specification.

Writes that reach core registers cross into ``clk`` through a four-phase
request and acknowledge handshake with held data. A station assembles each
frame in registers of its own, and a write that finds the handshake still
busy after a core reset waits in a second register until it is free. Status
crosses back the same way, refreshed continuously.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` and ``bist``
     - ``shift``
   * - ``clk``
     - 10 ns
     - 40 ns, in phase with ``ring_clk``
   * - ``ring_clk``
     - 40 ns, asynchronous to ``clk``
     - 40 ns

Each level synchronizes the deassertion of each reset in its own domain
with ``lmr_reset_sync`` (two flops). The top drives each partition's
``rst_n`` from a flop, so that the top can reset one partition alone
(``CONTROL.PART_RESET``).

Clock gates use ``sg13g2_slgcp_1`` behind ``lmr_clock_gate``, with the test
enable on ``scan_en``. In ``shift`` mode ``scan_mode`` is high, and the
reset synchronizers pass the reset port straight through.

Scan chains
~~~~~~~~~~~

Every flop is a scan flop, and each level stitches its own chains by
location after global placement. The chain counts follow the flop counts
of the stitched netlists: a partition holds 2,451 flops in 4 chains of 612
and 613, and the top 7,227 flops in 12 chains of 602 and 603, so all 28
chains lie within 2% of each other (the limit is 10%). The top's ports 0 to
11 carry its own chains, and ports 12 to 27 pass each partition's four
chains straight through. The last chain of each level opens with the
level's ``ring_clk`` flops and passes to its ``clk`` flops through one
lockup latch, so every chain ends on a ``clk`` flop, and no chain ends on a
synchronizer's first stage.

Reset lengths
~~~~~~~~~~~~~

Both resets assert asynchronously, so every flop of the domain clears at
once. The deassertion passes two synchronizer flops. A reset must be low
for at least two cycles of its own clock, so that the synchronizer has
seen it at an edge and no flop leaves reset in a different cycle from its
neighbours: ``rst_n`` at least 20 ns, ``ring_rst_n`` at least 80 ns. The
core domain is then usable after the partitions' clear pass, 1024 cycles
plus a few, and the ring after two ``ring_clk`` cycles.

Floorplan
---------

The partition's core is a 3:2 rectangle of 2007.36 x 1338.12 um. It holds
the four banks (1.057 mm2) and about 0.335 mm2 of cells after scan, the
clock tree and repair, at 52% utilization. The banks sit flush in the
corners. Every bank pin lies on the macro's bottom edge, so the north banks
(0 and 1) stand in R0 and the south banks (2 and 3) in MX, and all four pin
edges face a centre band of 567 um. A strip of 30 um in front of each pin
edge stays free of blockage for hold buffers. The centre column, 636 um
wide, holds the descriptor receive, the generator, the drain, the ring
station and the BIST controller, with the interface pins on the south edge
inside it. Signals use Metal2 to Metal5. The grid has Metal5 straps across
the banks' Metal4 supply pins and TopMetal1 straps carrying the block's
supply pins.

The top's die is 8264.64 x 1735.02 um. The four partitions stand in one row
in R0, ``u_part0`` to ``u_part3`` from west to east, 40 um apart, over a
351.54 um logic strip. The two FIFO macros sit under ``u_part0``'s west and
east bank columns and the crystal table under ``u_part1``'s west bank
column, all in MX with their pins facing north, so no interface column is
covered. The event port is on the west edge, the drain port on the east
edge, and the ring and scan ports on the south edge with ``clk`` and
``rst_n`` at its centre. TopMetal2 straps carry power onto the partitions'
TopMetal1.

The top's macros have a halo of 20 um in x and 2.5 um in y, and rows are
cut under every halo. The x halo keeps the 40 um channels free of rows. In
y, the kit's N-well rule wants 1.8 um of P-well between the macro's N-well,
which reaches 0.225 um past its outline, and the cells' N-well, which
reaches 0.39 um past a row's N-well side, so no row starts within 2.415 um
of an SRAM. The same halo removes the strip's last row under the
partitions, whose VDD rail would otherwise lie half inside their Metal1
obstruction. The strip's top rail then stands 3.78 um below the
partitions, and the TopMetal1 straps feed it along its whole length.

The router repairs antennas against the technology LEF's ratios. At an
SRAM input it counts the gate area that the macro's LEF gives, but the LEF
has no metal behind the pin, so the router's budget leaves out the macro's
own metal. Read on the kit's GDS alone, that metal takes up to 82.8 of the
ratio of 200 in the two-port SRAMs and 122.0 in the single-port one, and a
long Metal2 run into an address pin whose driver joins it only on Metal3
can then pass the router and still exceed the rule. We design the margin
in. After the repair at global routing, every SRAM input pin on a net,
clock pins included, gets a diode (``sg13g2_antennanp``) of its own one row
outside the pin edge, found by query over the macros' pins
(``flow/common/sram_antennas.tcl``, at both levels). They go in after the
repair because it counts a diode as a load and splits the net for fanout. The net's diffusion then joins it on Metal1 next to the pin,
whatever the router does above. That is 1,264 diodes in a partition and
780 at the top, each adding about 1.1 fF to its pin. Sign-off's antenna,
DRC and LVS checks judge the result.
A partition's abstract has no antenna values, so the top puts a diode under
each partition input and beside each gate that a partition drives
(``flow/lmr_top/partition_antennas.tcl``).

Clock trees
~~~~~~~~~~~

Each partition's tree is built by the tree builder from its clock pins,
with a buffer every 200 um and clusters of at most 8. After it each bank's
clock pins are brought to 0.1 ns ahead of the mean arrival at the bank's own
pipeline registers, the middle of their window, within 0.02 ns
(``flow/lmr_part/sram_clock.tcl``). The pins may hang from any net up to
three levels up their branch, directly or behind a buffer of their own at
the pins or at that net's driver, and the script keeps whichever lands
nearest. Its arrivals use the platform's correlated clock wire, not the
Metal4 wire that the tree is built with: on the routed partition of run
``make_signoff_f64b942`` the former came within 0.037 ns of each bank's
extracted offset and the latter only within 0.089 ns, which had left one
bank 2 ps late. The top runs the same step for its three SRAMs.

The top's strip is 8.2 mm long, too long for one H-tree. Each clock gets a
trunk of its own 300 um up the strip: a binary tree of ``sg13g2_buf_16``
from the port to the strip's centre and on to 16 taps 515 um apart, with
equal buffers and wire on every path and a repeater at least every 520 um.
The four second-level nodes stand under the partitions' centre columns,
and each partition's clock pin hangs from its node through a branch of its
own. Registers and SRAMs join a net one buffer below the tap nearest them.
A clock gate whose registers lie under several taps is copied once for each
further tap, with the same enable and test inputs, so that each copy drives
only registers near its own tap and sits on that tap's net. The tree builder
grows only the local trees under those nets. After the tree, a clock net
with more than 8 loads is split into groups of at most 8, each behind a
buffer of its own, and whole buffers at the head of each group then bring it
to the latest group: a clock gate's registers at the gate's clock pin, the
ungated registers of a tap at their net, each partition pin, aiming at that
time less the insertion inside the partition (the midpoint of its view's
clock tree paths), and the SRAM pins, 0.1 ns ahead of it.

The port budgets, the clock insertion split, the SRAM read and write
budgets and the IR split are derived in Timing and power budgets.

Verification
------------

The top-level testbench (``tb/``) is written from this specification and
the LMR interface specification. It drives ``lmr_top`` at its ports only,
keeps every accepted event on a scoreboard and compares each drained image
with the kernels of the reference model, which the case files in
``tests/cases/`` carry. Sign-off runs the same bench for the partition,
which it reaches through the four instances in ``lmr_top``.

Test plan
~~~~~~~~~

Each run is one ``+test=NAME`` of the bench and ends in BENCH PASS or BENCH
FAIL. The runs are listed in the design files of both levels.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Checks
   * - ``workload``
     - throughput with the FIFO full, two drains under full-rate traffic
       (one with long ``drn_ready`` stalls), every accepted event in exactly
       one image, the counters
   * - ``collisions``
     - event pairs that update the same words one and two cycles apart,
       saturation at 0xFFFF in both halves of a word, a negative ``Ayy``
   * - ``credits``
     - back-to-back descriptors with a full FIFO and after a drain, a
       partition held in reset under traffic, a partition reset asked for
       during a drain; then a drain written while each partition is held in
       reset and released after it, drains 0 to 3 ring cycles after a
       release, and a drain held through a core reset, each with every
       beat, ``drn_last`` on the last and the released partition's voxels
       zero
   * - ``resets``
     - a core reset alone in mid-traffic and in mid-drain, the registers
       after it, a ring reset alone with a read in flight and a write at the
       first frame; a long ring reset while events complete, after which
       the first read of a partition's ``EVENT_COUNT`` gives zero or the new
       count, never the one from before the reset
   * - ``reset_sweep``
     - a ring write with a core, ring or double reset in each cycle of its
       transfer, and both resets at minimum length from random states
   * - ``bist``
     - BIST from the ring in mid-traffic, pass bits, discarded events, table
       reload, pass bits held after events and a drain
   * - ``table``
     - a crystal-table write during full-rate traffic against the events'
       reads, the drop counters; then, with events back to back from a
       full FIFO, every entry written again with its own value, over and
       over, with a random gap of 0 to 15 ``clk`` cycles before each write
       and a ``ring_clk`` that is not exactly four ``clk`` periods, so that
       the table takes the data at every phase of an event's two reads;
       the drained image must be that of the table for every event
   * - ``overlap``
     - one partition's own BIST against events and a drain, a second
       ``DRAIN`` or ``BIST`` while one runs, BIST while a partition is held
       in reset
   * - ``bist_order``
     - BIST during a drain, ``PART_RESET`` during the top's BIST, BIST
       written to partitions held in reset
   * - ``kernel_write``
     - ``KER_A`` and ``KER_B`` written while events flow at one per 17
       cycles, in 20 rounds at varying phases; each drained image must fit
       one switch point to the new value and one back (events taken more
       than 512 cycles before a write's header count as finished)
   * - ``ring_after_reset``
     - ``ID`` at every hop with all partitions held in reset, during a core
       reset and after it; a write held through a core reset is taken with
       its own value and a second one dropped; a write whose byte 5 comes 8
       to 20 ``clk`` cycles after ``rst_n`` rises, at every ``ring_clk``
       phase, is taken once it is past the boundary of the interface
       specification, at the top's station and at one partition's; a table
       load right after such a reset
   * - ``drop_count``
     - 65,540 events whose cube lies outside the image take
       ``DROP_COUNT.OUTSIDE`` to 0xFFFF, where it stays; about a million
       cycles, the longest run

``make bench-extra`` adds runs that sign-off does not make: ``LANES`` = 2
(``workload``, ``credits`` and ``collisions``),
a stuck read bit in one macro during BIST, the first-slot latency
probe, and ``table`` on a copy of the RTL with a table-write fault (below). The stuck-bit runs force a macro's read data inside the design,
which a sign-off bench may not do.

Sign-off's mutant check draws 30 mutants over all modules and 20 in control
logic at each level. The table gives every survivor of the default draw at
the present RTL, on the bench before ``ring_after_reset`` swept the ring
station's reset boundary, by its number in that draw, with what answers it.
With them, the check leaves 2 of 30 and 2 of 20 at the partition and
0 of 30 and 1 of 20 at the top (sign-off ``mutants`` check, the partition's
in the release runs of ``relayout_1ad63da`` and ``sram_window_6d08a82``,
the top's in a local CI run at efc64e1 and in the release run of
``sram_window_6d08a82``, both levels' in a local CI run at 5b750fd).

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Mutant
     - Where
     - Outcome
   * - partition 2, ``!status_request_last`` inverted in the logic of
       ``status_copy``
     - ``lmr_ring_station.sv:237``
     - Survives, as timing within the specification. The ring side copies
       the status hold in the second cycle of the synchronized request
       instead of the first. The hold cannot change while that request is
       high, because it reloads only after the acknowledge has fallen again,
       so the copy has the same value one ``ring_clk`` cycle later. Reads
       are then up to one ring cycle older, far inside the 16 cycles
       allowed, and return zero one cycle longer after a ring reset. No
       test from the specifications can tell the two apart.
   * - partition 3, bit 0 of the ``DRAIN`` code inverted in the logic of
       ``op_read``
     - ``lmr_mbist.sv:116``
     - Equivalent with fault-free macros. The decode then clears
       ``op_read`` in ``MARCH``, so the march issues no read. A fault-free
       macro returns exactly what the march wrote, so the compare never
       fails and the pass bits are unchanged. Killed outside sign-off by
       both stuck-bit runs of ``make bench-extra``, with the mutant applied
       by hand to every ``lmr_mbist`` in a copy of the RTL.
   * - partition 12, ``u_core_ready_sync.first_stage`` stuck at 0 in the
       ring station
     - ``lmr_sync.sv:13``
     - Killed by ``ring_after_reset``: the station then counts the core as
       always in reset and drops a write whose byte 5 comes after the
       boundary while the held write's acknowledge is still on its way
       (``KER_B`` lost at 10.0 clk cycles after ``rst_n`` rises).
   * - partition 102, ``take_waiting`` stuck at 1 as the load condition of
       the held write
     - ``lmr_ring_station.sv:166``
     - Killed by ``ring_after_reset``: a write held through a core reset is
       replaced by the stale write in the waiting register, so a held
       ``BIST`` does not start.
   * - partition 91, ``add_write`` of bank 2 never reset
     - ``lmr_bank_pipe.sv:122``
     - Equivalent. ``add_write`` takes ``access_write`` at every edge, and
       that register is held at zero by its own reset. The partition's core
       reset comes from ``lmr_reset_sync``, which holds it low for at least
       two ``clk`` edges, so ``add_write`` is zero whenever a reset ends.
       During the reset it reaches only the next state of registers that
       are held in reset.
   * - partition 111, ``flight[2]`` stuck at 1 in the logic of ``drn_last``
     - ``lmr_part_drain.sv:146``
     - Not observable at ``lmr_top``, which leaves every partition's
       ``drn_last`` unconnected and counts the beats itself. At the
       partition's own pin ``drn_last`` would also rise without
       ``drn_valid`` while the last beat waits for its credit, but the
       bench sees only the ports of ``lmr_top``.
   * - top 106, ``active`` stuck at 1 in the row step of ``row_l``, in
       ``u_part3``
     - ``lmr_voxel_gen.sv:122``
     - Equivalent. ``row_l`` then also steps while the row stage is idle,
       and is reloaded from the descriptor buffer when each event starts.
       In idle cycles the lane stage registers ``bank_valid`` low, so those
       slots write nothing. Their increments reach only the bank pipeline's
       sum register and the macro's ``B_DIN`` while its write is off, and
       the forwarding muxes take a sum only when its write flag is set.
       Sign-off proved the same change to ``row_dj`` (top mutant 98)
       equivalent.

A table write that does not wait for a cycle without a read (``writing``
as ``write_pending || !reading`` in ``lmr_crystal_table.sv``, a fault
outside the default draw) fails only ``table``, in its rewrites. A write
that lands on one of an event's two reads takes the macro's port in that
cycle, so the read is lost and the crystal register takes the macro's
last output. ``make bench-table-fault`` applies the fault to a copy of
the RTL and expects ``table`` to fail. At seeds 1 to 5 the fault failed
``table`` every time, and a probe in a copy of the bench counted 15 to
33 cycles per run in which a pending write met a read on the correct
RTL (run ``table_rewrites_5b750fd``). The same fault also writes the last entry again in every cycle with
neither a read nor a pending write. With the write enabled, that entry
already holds that value. A ``TABLE_DATA`` write lost during the top's
march then reaches the table after the march, where March C- left zero.
No run checks that part.
