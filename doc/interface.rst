LMR interface specification
===========================

This is what is seen at the ports of ``lmr_top`` and ``lmr_part`` and in the
ring registers. The arithmetic, formats and processing are in the LMR
preview engine specification. A testbench is written from these two
documents.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``evt_valid``
     - in
     - 1
     - ``clk``
     - event on ``evt_data``
   * - ``evt_ready``
     - out
     - 1
     - ``clk``
     - an event is taken at each edge with ``evt_valid`` and ``evt_ready`` high
   * - ``evt_data``
     - in
     - 64
     - ``clk``
     - event (specification, event format)
   * - ``drn_valid``
     - out
     - 1
     - ``clk``
     - image beat on ``drn_data``
   * - ``drn_ready``
     - in
     - 1
     - ``clk``
     - a beat is taken at each edge with ``drn_valid`` and ``drn_ready`` high
   * - ``drn_data``
     - out
     - 64
     - ``clk``
     - four 16-bit voxel counts
   * - ``drn_last``
     - out
     - 1
     - ``clk``
     - with the last beat of a drain
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 25 MHz; it may stop between frames
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - ring bytes from the host
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - ring bytes to the host
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in ``func`` and ``bist``
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, low in ``func`` and ``bist``
   * - ``scan_in``
     - in
     - 28
     -
     - chain inputs: 0 to 11 for the top's own chains, then 4 for each
       partition (``u_part0`` on 12 to 15 up to ``u_part3`` on 24 to 27)
   * - ``scan_out``
     - out
     - 28
     -
     - chain outputs, numbered as ``scan_in``

Both streams follow the usual valid/ready rules. While ``evt_valid`` is high
and ``evt_ready`` low, ``evt_data`` holds. ``drn_valid``, ``drn_data`` and
``drn_last`` hold until the beat is taken, and ``drn_ready`` may fall at any
time. ``drn_valid`` and ``evt_ready`` are low while ``rst_n`` is low.

``evt_ready`` is low while the FIFO holds 512 events, during a core reset
and until at most the fourth rising ``clk`` edge after ``rst_n`` rises, and
from the arrival of a BIST command
in the core until the BIST run ends.

Scan entry and return to function
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``scan_mode`` high the reset ports reach the flops directly, past the
reset synchronizers, and every partition's ``rst_n`` follows ``rst_n``.
``scan_mode`` therefore changes only while both resets are low, so that no
reset changes its source while it is released. The tester enters scan shift
in this order:

1. Both resets low, in ``func``.
2. The shift clocks (``clk`` and ``ring_clk`` at 40 ns, in phase), and
   ``scan_mode`` high.
3. Both resets high (a flop held in reset does not shift).
4. ``scan_en`` high for the shift.

It returns to function in this order:

1. ``scan_en`` low, then both resets low while ``scan_mode`` is still high.
   Every flop with a reset clears at once.
2. ``scan_mode`` low.
3. The function clocks, with both resets held low for at least their
   minimum lengths (LMR preview engine specification, Reset lengths) while
   the clocks run, then both resets high.

The core is then usable after the partitions' clear pass, as after any core
reset. Nothing gates the SRAM enables in shift, so shifted data may write
any macro, and no SRAM keeps its contents across scan, the crystal table's
included. After the return the FIFO and the image are empty, every
register is at its reset value and the table is invalid, so the host loads
the table again before it sets ``COMMAND.TABLE_VALID``.

Partition ports
---------------

Every partition input lands in a register and every output comes from a
register, so each crossing is one register-to-register cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and reset; the top drives ``rst_n`` from a flop
   * - ``desc_valid``
     - in
     - 1
     - a descriptor beat
   * - ``desc_last``
     - in
     - 1
     - high on beat 1
   * - ``desc_data``
     - in
     - 136
     - the beat
   * - ``desc_credit``
     - out
     - 1
     - one-cycle pulse for each descriptor buffer freed
   * - ``drn_start``
     - in
     - 1
     - one-cycle pulse that starts a drain
   * - ``drn_credit``
     - in
     - 1
     - one-cycle pulse that grants one drain beat
   * - ``drn_valid``
     - out
     - 1
     - a drain beat, high for one cycle per beat
   * - ``drn_data``
     - out
     - 64
     - the beat
   * - ``drn_last``
     - out
     - 1
     - with the partition's last (2048th) beat
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - ring clock and reset, passed straight through the top
   * - ``ring_in``, ``ring_out``
     - in, out
     - 8
     - ring bytes
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the partition's chains
   * - ``part_id``
     - in
     - 2
     - tied at the top to the instance number

Descriptor credits
~~~~~~~~~~~~~~~~~~

A partition buffers two descriptors. The top keeps a credit counter per
partition, 0 to 2, which only ``desc_credit`` raises and each sent
descriptor lowers. The top sends a descriptor's two beats on consecutive
cycles to all four partitions at once, and only when every counter is
above zero. After its reset and its clear pass a partition pulses
``desc_credit`` twice, so nothing is sent into a partition that is still in
reset. While a partition is in reset the top holds its counter at zero.

Drain credits
~~~~~~~~~~~~~

The top holds a 16-beat buffer per partition and pulses ``drn_credit`` once
for each free entry, starting with 16 pulses after ``drn_start``. A
partition sends exactly one beat per credit and never sends without one.
The top takes every beat.

Ring
----

Frames
~~~~~~

The ring carries one byte per ``ring_clk`` cycle. Outside a frame the host
sends idle bytes (0x00). A frame is six bytes:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header: bit 7 set, bit 6 write, bit 5 broadcast, bits 4:0 hop count
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first

Every station passes the frame on one cycle later and lowers the hop count
by one, modulo 32. A station is addressed when the hop count it receives is
zero, or by a broadcast. An addressed station replaces the data bytes of a
read with the register's value, and performs a write after byte 5. A
broadcast read returns the data unchanged. Stations are numbered from the
top's (hop 0) through ``u_part0`` to ``u_part3`` (hops 1 to 4). The frame
leaves ``ring_out`` six cycles after it entered, with its hop count lowered
by five, so the host can tell that it went round.

At least two idle bytes follow each frame. A station takes frames from the
third ``ring_clk`` edge after ``ring_rst_n`` rises, and the host sends idle
bytes while ``ring_rst_n`` is low and for two cycles after. ``ring_out`` is
0x00 from the first ``ring_clk`` edge after ``ring_rst_n`` falls until the
reset ends, because its register clears asynchronously, and after the reset
idle bytes return as 0x00.

A write reaches a core register within 8 ``ring_clk`` cycles of byte 5.
Readable core registers are copied into the ring domain continuously, so a
read returns a value at most 16 ``ring_clk`` cycles older than the edge at
which the station takes the read's address byte. A read sent 24
cycles or more after the end of a write to the same station returns the
written value. A command shows in ``STATUS`` (``DRAIN_BUSY``,
``BIST_BUSY`` or ``TABLE_VALID`` set) from the ``clk`` cycle after it
reaches the core, so a ``STATUS`` read sent 24 cycles or more after the
command shows it. A host that sends its first ``STATUS`` read 32 cycles
after the end of a command, as the ring sequences do, keeps 8 cycles of
margin. Addresses not listed read as zero and ignore writes, and bits that
a register's row does not list read as zero, in ``STATUS`` as in every
other register. Registers of access W read as zero.

Top registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - ``ID``
     - R
     - 0x4C4D5201
     -
   * - 0x01
     - ``CONTROL``
     - RW
     - 3:0 ``PART_RESET``, one bit per partition
     - 0
   * - 0x02
     - ``COMMAND``
     - W
     - 0 ``DRAIN``, 1 ``BIST``, 2 ``TABLE_VALID``; a one starts the action;
       bits set together all act, BIST first, so a ``DRAIN`` written with it
       streams the empty image and a ``TABLE_VALID`` written with it is lost
     -
   * - 0x03
     - ``STATUS``
     - R
     - 0 ``DRAIN_BUSY``, 1 ``BIST_BUSY``, 2 ``BIST_DONE``, 3 ``PASS_FIFO0``,
       4 ``PASS_FIFO1``, 5 ``PASS_TABLE``, 6 ``TABLE_VALID``,
       17:8 ``FIFO_COUNT``, 21:18 ``PART_RESET`` as applied
     - 0
   * - 0x04
     - ``KER_A``
     - RW
     - 15:0, 1 / s_short^2 in UQ4.12
     - 0x1000
   * - 0x05
     - ``KER_B``
     - RW
     - 15:0, 1 / s_long^2 in UQ4.12
     - 0x0100
   * - 0x06
     - ``THRESHOLD``
     - RW
     - 7:0, least kept weight
     - 3
   * - 0x08
     - ``TABLE_ADDR``
     - RW
     - 8:0
     - 0
   * - 0x09
     - ``TABLE_DATA``
     - W
     - 31:0, written to entry ``TABLE_ADDR``, which then increments modulo 512
     -
   * - 0x0A
     - ``EVENT_COUNT``
     - R
     - 31:0, events taken on the event port, wrapping
     - 0
   * - 0x0B
     - ``DROP_COUNT``
     - R
     - 15:0 ``ZERO_LENGTH``, 31:16 ``OUTSIDE``, each saturating
     - 0
   * - 0x0C
     - ``DISCARD_COUNT``
     - R
     - 15:0, events discarded at BIST entry, saturating
     - 0

Every core register, ``TABLE_ADDR`` included, returns to its reset value on
a core reset. The ring domain holds only the frame logic.

Partition registers (hops 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - ``ID``
     - R
     - 0x4C4D5210 plus ``part_id``
     -
   * - 0x02
     - ``COMMAND``
     - W
     - 1 ``BIST``; other bits are ignored
     -
   * - 0x03
     - ``STATUS``
     - R
     - 0 ``DRAIN_BUSY``, 1 ``BIST_BUSY``, 2 ``BIST_DONE``, 6:3 ``PASS_BANK``
       per bank, 7 ``CLEAR_BUSY``
     - 0x80 (``CLEAR_BUSY`` until the clear pass ends)
   * - 0x0A
     - ``EVENT_COUNT``
     - R
     - 31:0, descriptors completed, wrapping
     - 0

``BIST_DONE`` and the pass bits hold from the end of a run until the next
run starts or a core reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two updates to one word, in any cycles
     - applied in slot order, each on its predecessor's sum; the saturated
       total does not depend on the order
   * - read and write to one bank address in one edge
     - never issued to a macro; the update pipeline forwards the newest sum
   * - drain against events
     - the drained image holds exactly the events broadcast before the
       broadcast stopped, which is a prefix of the accepted events; later
       events wait and go into the cleared image after the drain
   * - crystal-table write against an event's two reads
     - the write is done in a cycle that is not between the two reads of one
       event; an event whose first read follows the write sees the new entry
       for both crystals, and every earlier event the old one
   * - BIST against traffic
     - intake and the broadcast stop when the command reaches the top's
       core, events already broadcast finish, events in the FIFO or in the
       descriptor pipeline are discarded and counted, the image and FIFO
       are empty afterwards, and the table is invalid until
       ``COMMAND.TABLE_VALID``; ``TABLE_DATA`` and ``COMMAND.TABLE_VALID``
       written between the command's arrival at the top and the end of the
       top's run are lost (``TABLE_ADDR`` still counts), so the host loads
       the table after ``BIST_DONE``
   * - BIST against a drain
     - a partition starts its march only after it has sent its last drain
       beat, and the top delivers every beat it holds, so the drained image
       is complete; a drain command that arrives during BIST waits until
       BIST ends
   * - second ``DRAIN`` or ``BIST`` while one runs
     - ignored
   * - ``PART_RESET`` against a drain or BIST
     - applied only when no drain runs and the top's own BIST does not
       run (a drain or BIST that waits for a partition held in reset does
       not run); a drain or BIST command waits while a partition is held in
       reset; the top cannot see a partition's march, so a partition reset
       that lands during it ends that march, the partition's ``BIST_DONE``
       stays low, and it clears its banks and returns its credits as after
       any reset
   * - core reset alone
     - FIFO empty, table invalid, counters and registers at reset, image
       cleared by the clear pass; a drain stream in progress ends without
       ``drn_last``; a ring write not yet taken by the core is taken after
       the reset; each station holds one such write (a write counts as not
       yet taken until the core's acknowledge reaches the station, at most
       three ``ring_clk`` cycles after the core takes it), and a further
       write to the same station is dropped if the station takes its byte 5
       at or before the second rising ``ring_clk`` edge after the core leaves
       reset (the second rising ``clk`` edge after ``rst_n`` rises at the
       top's station, the fifth at a partition's); later
       writes are taken; reads keep the
       16-cycle rule through the reset, and while it lasts registers show
       their reset values
   * - BIST addressed to one partition alone
     - starts once that partition is idle; under a steady event backlog it
       waits, so the host stops the events first (a broadcast BIST stops
       them itself)
   * - BIST addressed to the top alone
     - the top's three macros march, with the top's entry and exit (events
       in the FIFO and the descriptor pipeline discarded and counted, the
       table invalid); the partitions and the image are untouched
   * - ``KER_A``, ``KER_B`` or ``THRESHOLD`` write against events
     - each event uses one value of each register, and a write takes effect
       from one event on, in event order
   * - ring reset alone
     - frames in flight are lost; a write already taken by the core is
       completed, one not yet taken is lost; the core and the image are
       untouched; status reads return zero until the first status snapshot
       taken after the reset reaches the station, a few cycles of each clock
   * - partition held in reset
     - the broadcast stalls; on release the partition clears its banks and
       returns its credits, so its voxels restart from zero; reads keep the
       16-cycle rule through the reset, and while it lasts registers show
       their reset values
