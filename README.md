# dunsmuir-lmr

The LMR preview engine turns list-mode TOF-PET coincidence events into a
live 32x32x32 image with 4 mm voxels. The top level `lmr_top` reads both
crystals of each event, forms the line of response, places the most-likely
point from the time-of-flight difference and reduces a truncated Gaussian to
a quadratic form over an 8x8x8 voxel cube. Four identical hardened
partitions `lmr_part` scatter-add the kernel's weights into sixteen
two-port SRAM banks. The host drains the image as a read-and-clear stream.
The design is for IHP SG13G2 at 100 MHz, with 19 SRAM macros, memory BIST
and scan. Chip integration takes `lmr_top` as a hard macro
(`doc/integration.rst`).

![lmr_top assembled](runs/rebuild_2de9f84.png)

The assembled top from its final GDS (`make lmr_top-picture-gds`, run
`rebuild_2de9f84`): four partitions in one row, each with its four banks
and its logic, over the logic strip with the event FIFO halves and the
crystal table against its south edge. Metal2 to Metal4 and TopMetal1 are
shown.

## Targets and measured figures

RTL is frozen at commit 5a20e4e. Every figure marked `make_signoff_3ff41e4`
comes from the run `make signoff` and `make handoff` from a clean checkout
at commit 3ff41e4, the commit tagged `v1.0` (run record
`runs/make_signoff_3ff41e4.rst`). Its figures equal those of release 1.0's
first run, `make_signoff_c584b08`, and the routed databases are the same
bytes.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput at `LANES` = 4 | 16.2 cycles per event | 16.00 | `make bench`, `make_signoff_3ff41e4` |
| memory BIST, all 19 macros | 50,000 cycles | 10,528 (bench); 12,524 from reset through the ring sequence | `make bench`, `make ring-replay`, `make_signoff_3ff41e4` |
| first kernel slot at port B | 9 cycles | 8 | `make bench-extra`, `make_signoff_3ff41e4` |
| testbench mutants, partition | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 (survivors named in the specification's test plan) | sign-off `mutants`, `make_signoff_3ff41e4` |
| testbench mutants, top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off `mutants`, `make_signoff_3ff41e4` |
| no control output unknown after reset | none | none (`FOURSTATE PASS`) | `make fourstate`, `make_signoff_3ff41e4` |
| partition setup, slow corner | 0 ns | +0.707 ns (sign-off, extracted) | `make_signoff_3ff41e4` |
| partition hold, fast corner | 0 ns | +0.046 ns (sign-off, extracted) | `make_signoff_3ff41e4` |
| top setup and hold | 0 ns | setup +0.031 ns (slow), hold +0.055 ns (fast), sign-off, extracted, every mode | `make_signoff_3ff41e4` |
| setup and hold, flat across both levels | 0 ns | setup +0.031 ns at the slow corner (`ker_b` into `u_descriptor.u_mul1`), hold +0.048 ns at the fast corner, every mode | `make flat-timing`, `make_signoff_3ff41e4` |
| SRAM paths, function mode | 0.5 ns setup slack | 1.325 ns, all 19 macros, flat at the slow corner | `make flat-timing`, `make_signoff_3ff41e4` |
| SRAM clock pins ahead of their registers | 0 to 0.2 ns | slow corner: banks 0.073 to 0.135 ns, FIFO halves 0.029 to 0.055 ns, table 0.067 ns; fast corner: banks 0.039 to 0.086, FIFO 0.004 to 0.037, table 0.037 ns; every mode | `make flat-timing`, `make_signoff_3ff41e4` |
| insertion delay, flat | 5.1 ns | `clk` 2.54 to 3.36 ns, `ring_clk` 3.26 to 3.86 ns (slow) | `make flat-timing`, `make_signoff_3ff41e4` |
| skew, flat | 0.7 ns | `clk` 0.521 ns slow, 0.357 typical, 0.267 fast; `ring_clk` 0.248 ns slow | `make flat-timing`, `make_signoff_3ff41e4` |
| static IR drop, both levels | 3% per rail | summed 0.179% VDD, 0.197% VSS (partition 0.059/0.061%, top 0.120/0.136%, sign-off) | `make check-levels`, `make_signoff_3ff41e4` |
| die area, partition | 2,770,000 um2 | 2,762,968 um2 (2030.40 x 1360.80 um) | sign-off `goals`, `make_signoff_3ff41e4` |
| die area, top | 14,400,000 um2 | 14,339,316 um2 (8264.64 x 1735.02 um) | sign-off `goals`, `make_signoff_3ff41e4` |
| partition utilization | 52% | 52.0% (the check's projected figure) | `make check-floorplan`, `make_signoff_3ff41e4` |
| partition aspect | 3:2 | 1.500 | `make check-floorplan`, `make_signoff_3ff41e4` |
| channels between partitions | 50 um | 40 um | `lmr_top_place` |
| placed cells, about 83,000 in the plan | none | partition 20,065 and 1,368 diodes; top 46,401 and 2,025 diodes; four partitions and the top 126,661, and 7,497 diodes (fill and macros not counted) | `make_signoff_3ff41e4` |
| scan chain lengths | within 10% | 602 to 613 flops over all 28 chains | `make check-floorplan`, `make_signoff_3ff41e4` |
| scan shift through every chain | every chain | 28 of 28 chains (602 to 613 flops), and 4 of 4 in the partition alone | `make scan-shift-part`, `make scan-shift-top`, `make_signoff_3ff41e4` |
| router, antenna and DRC violations | 0 | 0 router and 0 DRC at both levels; sign-off antenna 0 at both levels (the router's own check kept one top net until the ECO) | `make_signoff_3ff41e4` |

The plan estimated 17,000 cells a partition and 15,000 for the top. The
partition came out near it (16,044 synthesized). The top's own logic is
2.5 times its estimate (36,836 synthesized), mostly the descriptor's
products and the 16-beat drain buffers of each partition (first synthesis
record). Placement adds the tree, repair and hold buffers, scan and the
antenna diodes; nothing was padded or cut to meet the estimate.

## Status

Release 1.0 (tag `v1.0`, release note `runs/release_1.0.rst`) is commit
3ff41e4. Run `make_signoff_3ff41e4` ran `make signoff` at that commit from
a clean checkout with an empty build folder (4 h 41 min), and then `make
handoff` (78 s). Every step passed:

- `lmr_part`: **SIGNOFF PASS** in a release run (30 passed, the locked
  limits' `lock` check among them), setup +0.707 ns, hold +0.046 ns.
- `lmr_top`: **SIGNOFF PASS** in a release run (31 passed, `lock` among
  them), setup +0.031 ns, hold +0.055 ns, DRC, LVS, antenna, IR, clocks,
  electrical and the die-area goal clean.
- Project checks passed: flat timing in every mode and corner (the SRAM
  clock window included), scan shift of both levels, four-state, level
  checks, SRAM slack, the floorplan check, bench and bench extras, and the
  ring sequences replayed on the RTL and on the routed netlists.
- `make handoff` then wrote every view from the signed-off results without
  entering the flow again, and its manifest check passed (25 files).
- The release's first run, `make_signoff_c584b08` at commit c584b08, built
  the same routed databases and gave the same figures, but its floorplan
  check could not run (a make conditional in the top's `config.mk`, moved
  out in bc11155). Run `make_signoff_3ff41e4` clears that miss.
- The kit's extra DRC rules, which a release run leaves out, ran on the
  released partition layout with no marker (862 rules, sign-off `--only
  drc`, 9,271 s, beside `make_signoff_c584b08`); on the top they have not
  run.
- `signoff/pending` is empty.

Known weaknesses:

- The top's setup margin is +0.031 ns. Every one of the worst paths runs
  from the kernel configuration registers `u_ctrl.ker_b`, beside the ring
  station, about 1 mm along the strip into the descriptor's shared
  multipliers (run record `rebuild_2de9f84`). Holding them beside the
  multiplier during global placement (`KER_ANCHOR=1`, run `ker_anchor`)
  gave +0.059 ns in one build on other thread counts; one build does not
  establish the gain, so it is off by default and not in the release.
- The event FIFO's clock pins come 0.004 ns inside the late edge of their
  window at the fast corner (0.029 ns at the slow corner).
- The flow's own reports count antenna diodes as fanout and list 20
  partition drivers over 8; sign-off does not count them and passes. The
  router's antenna check kept one top net (`ring_hop[4]`) after detailed
  routing, which the ECO's repair cleared.
- The kit's extra DRC rules have not run on the top's released layout: a
  release run leaves them out above 10,000 cells, and on the 14.3 mm2 top
  they would run past a working session. On the partition they ran with no
  marker (run `make_signoff_c584b08`, 9,271 s). The main rules pass at
  both levels.
- The SRAM clock tuning estimates the whole level again for every trial and
  takes about 15 minutes of the partition's tree stage and 25 of the top's.
- The block's static IR drop is judged with ideal TopMetal2 straps; the
  drop along the straps is the chip's (integration notes).
- The hand-off constraints source the sign-off command's own `sdc.tcl`, and
  the Liberty views of both levels come from one extraction at every corner.
- Sign-off's mutant check leaves 2 of 30 and 3 of 20 alive at the partition
  and 1 of 20 at the top; the specification's test plan gives each its
  reason. The BIST read-back mutants are caught only by the stuck-bit runs
  of `make bench-extra`, which sign-off does not count.
- Placement moved the diodes of 82 top inputs 29 to 302 um from their pins
  (the 12 `scan_in[11:0]` diodes about 300 um, above the event FIFO), and
  the top's LEF still gives their diffusion at the pin (integration notes,
  Antennas). The cause is pins beside the top macros, where no row meets
  the edge, and a crowded first row of the strip. An experiment to global
  route (`runs/port_pins.rst`) kept pins off rowless edges and fixed each
  diode at its pin before placement: every diode within 20.6 um, timing and
  congestion no worse. It is not in the release flow; releasing it needs a
  whole `make signoff` again.
- The partitions' mean `clk` arrivals lie 0.08 to 0.30 ns after the top's,
  against the 0.2 ns offset of the budgets; `u_part0` and `u_part1` exceed
  it. No check holds this figure; flat timing and the flat skew pass
  (integration notes, Clock insertion).

History is in `runs/` (`runs/README.rst` has the table of runs).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`, with the test plan), interface specification, budgets, design review, integration notes, ring sequences |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and case generator |
| `tb/`, `tests/` | self-checking testbench, generated cases, unit tests, check cases, ring replay |
| `constraints/` | SDC per level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks, hand-off and ring-sequence generators |
| `runs/` | run table and records |

## Tools

The project needs the machine's `signoff` command (the sign-off: only
SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2
kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog,
OpenSTA, OpenROAD, KLayout and Python 3.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks on both levels, the four-state run, the failing cases of the level, hand-off and ring-replay checks, the ring sequences replayed on the RTL, the partition flow through detailed placement with the floorplan and grid checks, the partition's views, and early sign-off runs on both levels |
| `make bench` | the testbench's runs on the RTL, with their figures; it fails unless every run ends in BENCH PASS (`make test-bench`: its failing case) |
| `make bench-extra` | `LANES` = 2, stuck-bit BIST and first-slot latency runs |
| `make lmr_part-place`, `make lmr_top-place` | a level through detailed placement |
| `make lmr_top-eco`, `make lmr_top-eco2` | the routed top's two ECO rounds (repair on sign-off-like extraction), variants `<variant>_eco` and `<variant>_eco2`; sign-off and the checks read the second |
| `make check-floorplan`, `make sram-slack` | the project's floorplan and SRAM slack checks |
| `make fourstate`, `make scan-shift-part`, `make scan-shift-top` | the four-state run in Icarus, and the scan shift simulation of each level's routed netlist |
| `make flat-timing` | flat timing across both levels in every mode and corner, with insertion, skew, SRAM slack and the SRAM clock window (`make test-flat-timing`: its failing cases) |
| `make check-levels` | IR drop of both levels summed per rail, and the balance of all 28 chains |
| `make ring-sequences`, `make ring-replay`, `make ring-replay-netlist` | the test-mode ring sequences regenerated and compared with `doc/ring_sequences.txt`, and replayed on the RTL and on the routed netlists (`make test-ring-replay`: its failing cases) |
| `make signoff` | both levels from a clean checkout to GDS, the partition's views, release runs of the sign-off command on each level (the partition's beside the top's layout) and every check above |
| `make handoff` | after `make signoff`, from its results without entering the flow again (it stops and names what is missing otherwise): GDS, LEF and Liberty of both levels at three corners, netlists, sign-off's SPEF per corner, SDC per mode and a manifest (`make handoff-views` alone on existing results, `make test-handoff` its failing cases) |
| `make lmr_top-picture-gds` | the picture above, from the top's final GDS |
