Release 1.0
===========

Release 1.0 of the LMR preview engine is tag ``v1.0``. It was built by
``make signoff`` and then ``make handoff`` in a fresh clone of commit
c584b08 with an empty build folder (run ``make_signoff_c584b08``, record
``runs/make_signoff_c584b08.rst``). The tagged commit adds to c584b08 one
fix of the floorplan check's input (bc11155, below), this note, the run
record, the manifest, and the README's and the integration notes' figures.
No RTL, constraint, sign-off configuration or released flow setting
differs between c584b08 and ``v1.0``: ``git diff --stat c584b08 v1.0``
lists ``README.md``, ``doc/integration.rst``, ``flow/flow.mk`` and
``flow/lmr_top/config.mk`` (the switch's move) and five files under
``runs/``.

Outcome
-------

- ``lmr_part``: SIGNOFF PASS in a release run, 30 passed, ``lock``
  included; setup +0.707 ns, hold +0.046 ns.
- ``lmr_top``: SIGNOFF PASS in a release run, 31 passed, ``lock``
  included; setup +0.031 ns, hold +0.055 ns.
- Project checks: flat timing in every mode and corner, scan shift of both
  levels, four-state, level checks, SRAM slack, bench, bench extras, and the
  ring sequences replayed on the RTL and on the routed netlists passed.
- **Listed miss: the floorplan check could not run at c584b08**, so the
  run's last line was ``make signoff: failed: check-floorplan``. The
  ``KER_ANCHOR`` experiment switch had put a make conditional into the top's
  ``config.mk``, which the check reads line by line and refused. Commit
  bc11155 moved the switch to ``flow/flow.mk``; ``make check-floorplan`` at
  bc11155 on this run's databases passed. A whole ``make signoff`` at the
  tagged commit has not run; it is the first step of the next release run.
- ``make handoff`` on the run's results: GDS CHECK PASSED (4 partitions with
  their content) and HANDOFF CHECK PASSED, 25 files, in 87 s.
- The kit's extra DRC rules, which a release run leaves out, ran on the
  released partition layout with no marker (862 rules). They have not run on
  the top.
- ``signoff/pending`` is empty.

Hand-off
--------

``runs/release_1.0.manifest`` is the manifest that ``make handoff`` wrote
(``scripts/handoff_manifest.py``): the commit, each level's run (flow
variant, final database and its sha256, sign-off run and verdict), and for
each of the 25 files its size, sha256, run and source:

- ``lmr_top/lmr_top.gds``, the top with the four partitions merged;
- ``lmr_top.lef`` and ``lmr_part.lef``, the top's with each signal pin's
  gate and diffusion areas;
- Liberty of both levels at the slow, typical and fast corners;
- the netlists that sign-off wrote, with and without supplies;
- sign-off's SPEF of both levels at ``slow_1p08V_125C``,
  ``typ_1p20V_25C`` and ``fast_1p32V_m40C``;
- the constraints of both levels in the ``func``, ``bist`` and ``shift``
  modes.

The views are built again by ``make signoff`` and ``make handoff``; the
sha256 of every file in the manifest is what a rebuild must give. The
outline, pins, power connection, clock insertion, port budgets, resets,
scan and BIST pins and the ring sequences are in the LMR preview engine
integration notes.

Known weaknesses
----------------

These are the README's, as they stand at the tag:

- The top's setup margin is +0.031 ns, on paths from ``u_ctrl.ker_b`` about
  1 mm along the strip into the descriptor's shared multipliers. The
  ``KER_ANCHOR`` experiment gave +0.059 ns in one build; it is not in this
  release.
- The event FIFO's clock pins are 0.004 ns inside their window at the fast
  corner.
- The flow's own reports count antenna diodes as fanout; sign-off does not.
  The router's antenna check kept one top net until the ECO repaired it.
- The kit's extra DRC rules have not run on the top.
- The SRAM clock tuning takes about 15 minutes of the partition's tree stage
  and 25 of the top's.
- Static IR drop is judged with ideal TopMetal2 straps; the drop along the
  straps is the chip's.
- The hand-off constraints source the sign-off command's own ``sdc.tcl``,
  and the Liberty views of both levels come from one extraction at every
  corner.
- Sign-off's mutant check leaves 2 of 30 and 3 of 20 alive at the partition
  and 1 of 20 at the top; the specification's test plan gives each its
  reason.
- Placement moved the diodes of 82 top inputs 29 to 302 um from their pins,
  and the top's LEF gives their diffusion at the pin.
- The partitions' mean ``clk`` arrivals lie 0.08 to 0.30 ns after the
  top's, against the 0.2 ns offset of the budgets; no check holds this
  figure.
- The release run's floorplan check could not run (above); it passed at
  bc11155 on the same databases, outside a whole ``make signoff``.

Addendum: a whole run at the tagged commit
------------------------------------------

After the tag, run ``make_signoff_3ff41e4`` (record
``runs/make_signoff_3ff41e4.rst``) ran ``make signoff`` and ``make handoff``
in a fresh clone of the tagged commit with an empty build folder. Every
step passed, the floorplan check included (``make signoff: every step
passed``), and the hand-off check passed with 25 files. The routed
databases are the same bytes as at c584b08 and every sign-off figure is the
same, so the listed miss above is cleared for the tagged commit. The tag
was not moved; this addendum and the run record land after it.
