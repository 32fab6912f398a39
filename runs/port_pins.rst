Experiment: input-port diodes at their pins (top, to global route)
===================================================================

Not in the release flow. Made beside run ``make_signoff_3ff41e4`` to find
the cause of a listed weakness: placement had moved the antenna diodes of
many top input ports far from their pins, while the top's LEF gives the
chip their diffusion at the pin.

What ran
--------

A clone of commit 3ff41e4 with the partition's results copied from run
``make_signoff_c584b08`` (the same databases), the top run again from
synthesis to global routing on 4 threads with the changes below. The
comparison is with that release run's own ``5_1_grt.odb`` (8 threads), so
the slack figures are from different thread counts and show only that the
change costs nothing obvious; they are not a controlled comparison.

Distances are Manhattan, from the pin's centre to the diode's origin; about
11 um of each is the margin between the die's and the core's edges.

Cause
-----

Read on the release run's database:

- The west FIFO half stands on the core's south-west corner with a 20 um
  halo, so no row meets the west edge below y = 234 um or the south edge
  from x = 0 to 731 um; the south edge has no rows beside the east FIFO half
  and the crystal table either.
- The pin placer had put 12 ``scan_in`` pins at x = 2 to 13 um and 5
  ``ring_in`` pins beside the table, on stretches with no row, and 65 event
  pins on the west edge from y = 215 to 270 um, half of them beside the FIFO.
- The diodes are placed at the pins before global routing, and the
  legaliser then moves them to the nearest free site. At the scan pins that
  is beyond the FIFO, about 300 um away; at the event pins it is past the
  crowded first rows of the strip, 26 to 87 um away.

Changes (``runs/port_pins.patch``, written by ``git diff`` in the clone)
-------------------------------------------------------------------------

1. ``flow/lmr_top/pins.tcl``: at pin placement, once the tap step has cut
   the rows, every stretch of the south and west edges that no row meets is
   excluded from pin placement (``exclude_io_pin_region``).
2. ``flow/lmr_top/port_diodes.tcl`` (new, ``PRE_GLOBAL_PLACE_TCL``): each
   input port's diode is put on the free site nearest its pin before global
   placement and fixed there, so that placement makes room around it. It is
   left unconnected and named to its port by a property.
3. ``flow/lmr_top/partition_antennas.tcl``: before global routing, each such
   diode is joined to its port's net, in place of creating it there.

A first try joined the diodes when they were created. Port buffering then
handed all 108 to the buffers' output nets and the clock tree builder one to
a clock leaf, which is why they are joined only before global routing.
Pins alone (change 1) brought the scan and ring diodes within 21 um but left
57 event diodes 22 to 70 um away.

Results at global route
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release run (c584b08 databases)
     - this experiment
   * - input-port diodes over 20 um from their pin
     - 86 of 108, up to 299.7 um (scan_in 16, up to 299.7; event 65, 25.9
       to 87.2; ring_in 5, 27.2 to 49.3)
     - 1 of 108, farthest 20.6 um
   * - setup after repair at global route (flow's estimate)
     - +0.004 ns
     - +0.015 ns
   * - global-route worst slack (report)
     - 0.00 ns
     - +0.01 ns
   * - overflow entries in the congestion report
     - 24
     - 13
   * - antenna violations after the router's repair
     - 0
     - 0

Pictures of the south-west corner (0 to 800 um by 0 to 400 um; cell pins in
blue, the FIFO's grid in yellow, input-port diodes as black squares):
``runs/port_pins_before.png`` (release run) and ``runs/port_pins_after.png``
(this experiment).

Not done
--------

The experiment stopped at global routing: it was not routed, no ECO ran,
and neither sign-off nor flat timing judged it. The top's LEF, the
abstract's antenna areas and the integration notes were not rewritten. To
release it, the three changes go into the flow and a whole ``make signoff``
runs again from an empty build folder.
