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

![lmr_top assembled](runs/sram_window_6d08a82.png)

The assembled top from its final GDS (`make lmr_top-picture-gds`, run
`sram_window_6d08a82`): four partitions in one row, each with its four banks
and its logic, over the logic strip with the event FIFO halves and the
crystal table against its south edge. Metal2 to Metal4 and TopMetal1 are
shown.

## Targets and measured figures

The RTL last changed at commit 0233e8d (four fault mends, run record
`runs/relayout_1ad63da.rst`). Run `relayout_1ad63da` laid out both levels
again from an empty build folder with the RTL, flow and constraints of
0233e8d. Run `sram_window_6d08a82` (`runs/sram_window_6d08a82.rst`) took
that layout and ran the top's second ECO round again, with the SRAM clock
window step of 6d08a82. It then ran sign-off record and release runs of
both levels and every project check. Figures marked `sram_window_6d08a82`
come from that run. The partition and the top up to its first ECO round
are those of `relayout_1ad63da`.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput at `LANES` = 4 | 16.2 cycles per event | 16.00 | `make bench`, sign-off `bench`, `sram_window_6d08a82` |
| memory BIST, all 19 macros | 50,000 cycles | 10,528 (bench); 12,524 from reset through the ring sequence (RTL and routed netlists) | `make bench`, `make ring-replay`, `make ring-replay-netlist`, `sram_window_6d08a82` |
| first kernel slot at port B | 9 cycles | 8 | `make bench-extra`, `sram_window_6d08a82` |
| testbench mutants, partition | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (survivors named in the specification's test plan) | sign-off `mutants`, `sram_window_6d08a82`; local CI at 5b750fd |
| testbench mutants, top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off `mutants`, `sram_window_6d08a82`; local CI at 5b750fd |
| no control output unknown after reset | none | none (`FOURSTATE PASS`) | `make fourstate`, `sram_window_6d08a82` |
| partition setup, slow corner | 0 ns | +0.844 ns (sign-off, extracted) | `sram_window_6d08a82` |
| partition hold, fast corner | 0 ns | +0.074 ns (sign-off, extracted) | `sram_window_6d08a82` |
| top setup and hold | 0 ns | setup +0.076 ns (slow), hold +0.006 ns (fast, output hold of `ring_out[3]`), sign-off release run, extracted, every mode | `sram_window_6d08a82` |
| setup and hold, flat across both levels | 0 ns | met in every mode and corner: setup +0.076 ns (slow), hold +0.046 ns (fast) | `make flat-timing`, `sram_window_6d08a82` |
| SRAM paths, function mode | 0.5 ns setup slack | 1.398 ns worst, flat at the slow corner | `make flat-timing`, `sram_window_6d08a82` |
| SRAM clock pins ahead of their registers | 0 to 0.2 ns | 0.028 to 0.147 ns over all 19 macros, modes and corners | `make flat-timing`, `sram_window_6d08a82` |
| insertion delay, flat | 5.1 ns | 3.309 ns on `clk`, 4.046 ns on `ring_clk` (slow) | `make flat-timing`, `sram_window_6d08a82` |
| skew, flat | 0.7 ns | 0.540 ns on `clk`, 0.346 ns on `ring_clk` (slow) | `make flat-timing`, `sram_window_6d08a82` |
| static IR drop, top, fed at both ends of its TopMetal2 straps | 1.5% per rail (the top's share) | 1.084% VDD, 1.078% VSS | sign-off `ir`, `sram_window_6d08a82` |
| static IR drop, both levels | 3% per rail | 1.149% VDD, 1.150% VSS (partition 0.066/0.072% plus top) | `make check-levels`, `sram_window_6d08a82` |
| die area, partition | 2,770,000 um2 | 2,762,968 um2 (2030.40 x 1360.80 um) | sign-off `goals`, `sram_window_6d08a82` |
| die area, top | 14,400,000 um2 | 14,339,316 um2 (8264.64 x 1735.02 um) | sign-off `goals`, `sram_window_6d08a82` |
| partition utilization | 52% | 52.1% (the check's projected figure) | `make check-floorplan`, `sram_window_6d08a82` |
| partition aspect | 3:2 | 1.500 | `make check-floorplan`, `sram_window_6d08a82` |
| channels between partitions | 50 um | 40 um | `lmr_top_place` |
| placed cells, about 83,000 in the plan | none | partition 21,632; top 48,327; four partitions and the top 134,855 (antenna diodes included; fill and macros not counted) | sign-off `placement`, `sram_window_6d08a82` |
| scan chain lengths | within 10% | 611 to 618 flops over all 28 chains (1.011) | `make check-levels`, `sram_window_6d08a82` |
| scan shift through every chain | every chain | 28 of 28 chains (611 to 618 flops), and 4 of 4 in the partition alone | `make scan-shift-part`, `make scan-shift-top`, `sram_window_6d08a82` |
| router, antenna and DRC violations | 0 | 0 router, 0 antenna and 0 DRC (main deck) at both levels, in their release runs | `sram_window_6d08a82` |

The plan estimated 17,000 cells a partition and 15,000 for the top. The
partition came out near it (16,312 synthesized). The top's own logic is
2.5 times its estimate (36,813 synthesized), mostly the descriptor's
products and the 16-beat drain buffers of each partition (first synthesis
record). Placement adds the tree, repair and hold buffers, scan and the
antenna diodes; nothing was padded or cut to meet the estimate.

## Status

The RTL changed after release 1.0 (tag `v1.0`, commit 3ff41e4, release note
`runs/release_1.0.rst`) to mend four faults: a drain that waited for a
partition reset hung after the release, a `KER_A` or `KER_B` write during
traffic gave events a kernel made of both values, a ring write just after a
core reset was dropped when the station held one from the reset, and a
partition's `ID` read as partition 0's during a reset. Each has a bench run
that fails on the old RTL (test plan, `credits`, `kernel_write` and
`ring_after_reset`). The released layout predates these mends. Run
`relayout_1ad63da` laid out both levels again, and run
`sram_window_6d08a82` took the top's second ECO round again on that layout
with a step that brings every SRAM's clock pins into their window on the
extracted parasitics (`flow/lmr_top/sram_clock_eco.tcl`, commit 6d08a82):

- `lmr_part`: **SIGNOFF PASS** in a release run (30 passed, `lock` and
  `record` among them), setup +0.844 ns, hold +0.074 ns.
- `lmr_top`: **SIGNOFF PASS** in a release run (31 passed, `lock`,
  `record`, `crossings`, `drc`, `lvs` and `ir` among them), setup +0.076
  ns, hold +0.006 ns, 111.28 mW.
- Flat timing passes in every mode at the slow, typical and fast corners,
  the SRAM clock window included. The second event FIFO half, 0.003 ns late
  at the fast corner in `relayout_1ad63da`, now comes 0.038 ns ahead of its
  registers there and 0.098 ns at the slow corner.
- Every project check passed on this layout: bench and bench extras,
  four-state, ring replay on the RTL and on the routed netlists, SRAM
  slack, scan shift of both levels (28 chains), the floorplan check, flat
  timing, the level checks and `make handoff` (25 files).
- The top's static IR is judged with the supply fed only at both ends of
  its TopMetal2 straps, as the chip will feed it: 1.084% on `VDD` and
  1.078% on `VSS`, inside the top's 1.5% share.
- `signoff/pending` is empty.
- The bench's `table` run gained rewrites of every table entry against
  the events' reads at commit 5b750fd, after these release runs (run record
  `runs/table_rewrites_5b750fd.rst`). Sign-off's bench, coverage and mutant
  checks passed with it in a local CI run; its gate-level runs, which need
  the routed netlists, have not run with it.

Known weaknesses:

- The top's margins are thin: setup +0.076 ns at the slow corner, with
  every worst path starting at the descriptor's phase counter, and hold
  +0.006 ns at the fast corner, the output hold of `ring_out[3]` against
  the ring budget's 0 ns outside delay (release run). Flat timing, which
  counts the real clock arrivals, gives that port +0.046 ns.
- At the fast corner, bank 3 of every partition comes only 0.028 ns ahead
  of its registers, inside the SRAM clock window (0 to 0.2 ns ahead).
- The partitions' mean `clk` arrivals lie 0.14 to 0.29 ns after the top's
  at the slow corner (0.233 ns for all four together), against the 0.2 ns
  offset that the budgets give between the levels. The requirement, flat
  skew of at most 0.7 ns, is met at 0.540 ns, and no check holds the
  offset itself.
- The flow's own reports count antenna diodes as fanout and list
  partition drivers over 8; sign-off does not count them and passes.
- The kit's extra DRC rules have not run to the end on this layout: a
  release run leaves them out above 10,000 cells, and they take hours. On
  the partition a run of them was stopped unfinished after 3 hours 20
  minutes (run record); on the top they have never run. The main rules pass
  at both levels.
- `make signoff` as one target has not run on this layout. Its steps ran
  one by one (run record `runs/sram_window_6d08a82.rst`), because its
  release runs compare with `runs/signoff.csv`, which each layout must
  write first. The build folder of `relayout_1ad63da` was used again, and
  the flow goes by file dates, so the top's ECO rounds ran again but not
  its earlier stages.
- The SRAM clock tuning estimates the whole level again for every trial;
  the partition's tree stage took 36.7 minutes and the top's 33.7.
- The top's static IR figure assumes that the chip feeds both ends of every
  TopMetal2 strap (integration notes, Power connection).
- The hand-off constraints source the sign-off command's own `sdc.tcl`, and
  the Liberty views of both levels come from one extraction at every corner.
- Sign-off's mutant check leaves 2 of 30 and 2 of 20 alive at the partition
  and 0 of 30 and 1 of 20 at the top; the specification's test plan gives each
  its reason. The BIST read-back mutant is caught only by the stuck-bit
  runs of `make bench-extra`, which sign-off does not count.
- Placement moved the diodes of 77 top inputs 28 to 307 um from their pins,
  while the top's LEF gives their diffusion at the pin (integration notes,
  Antennas). The cause is pins beside the top macros, where no row meets the
  edge, and a crowded first row of the strip. An experiment to global route
  (`runs/port_pins.rst`) kept pins off rowless edges and fixed each diode
  at its pin: every diode within 20.6 um, timing and congestion no worse.
  Its patch, `runs/port_pins.patch`, was made at commit 3ff41e4 and applies
  unchanged at efc64e1; it is not in the flow, and releasing it needs a
  whole layout again.
- The SRAM clock window step of the top's ECO repeats the procedures of the
  tree stage's tuning (`flow/lmr_part/sram_clock.tcl`) that hang a pin
  group from a net, so that the tree stage of this layout stays as it ran.
- The kernel check of `kernel_write` takes events taken more than 512
  cycles before a write's header as finished; the specifications give the
  descriptor unit no latency bound.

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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks on both levels, the four-state run, the table-write fault run, the failing cases of the level, hand-off and ring-replay checks, the ring sequences replayed on the RTL, the partition flow through detailed placement with the floorplan and grid checks, the partition's views, and early sign-off runs on both levels |
| `make bench` | the testbench's runs on the RTL, with their figures; it fails unless every run ends in BENCH PASS (`make test-bench`: its failing case) |
| `make bench-extra` | `LANES` = 2, stuck-bit BIST, first-slot latency and table-write fault runs |
| `make bench-table-fault` | the `table` run on a copy of the RTL whose table write does not wait for a cycle without a read; it passes when that run fails |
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
