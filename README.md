# dunsmuir-lmr

The LMR preview engine turns list-mode TOF-PET coincidence events into a
live 32x32x32 image with 4 mm voxels. The top level `lmr_top` reads both
crystals of each event, forms the line of response, places the most-likely
point from the time-of-flight difference and reduces a truncated Gaussian to
a quadratic form over an 8x8x8 voxel cube. Four identical hardened
partitions `lmr_part` scatter-add the kernel's weights into sixteen
two-port SRAM banks. The host drains the image as a read-and-clear stream.
The design is for IHP SG13G2 at 100 MHz, with 19 SRAM macros, memory BIST
and scan.

![lmr_top routed](runs/lmr_top_route.png)

The routed top: four partitions in one row over the logic strip, with the
event FIFO and the crystal table under the bank columns (run
`lmr_top_route`).

## Status

RTL is frozen at commit 5a20e4e (`rtl/` has not changed since). Both levels
are routed to GDS from committed files: the partition at flow variant
`freeze`, the top at variant `close` and two rounds of routed-database ECO,
`close_eco` (`make lmr_top-eco`, run record `runs/lmr_top_close.rst`) and
`close_eco2` (`make lmr_top-eco2`, run record `runs/lmr_top_close_eco2.rst`),
which sign-off and the project's checks read.

- `lmr_part`: **SIGNOFF PASS** in a whole run at variant `freeze` (run
  `lmr_part_s4`, every check including the kit's extra DRC rules), and in
  a release run of `make signoff` from a clean checkout (below).
- `lmr_top`: **SIGNOFF PASS** in a whole run at variant `close_eco2` (run
  `lmr_top_close_eco2c`, with `--record`): setup +0.073 ns, hold +0.073 ns,
  DRC, LVS, IR, clocks and electrical clean. The top's sign-off leaves out
  the kit's extra DRC rules, as a release run does above 10,000 cells
  (reason in `signoff/lmr_top.toml`); on the partition they passed. SIGNOFF
  PASS again in a release run of `make signoff` from a clean checkout.
- Flat timing across both levels (`make flat-timing` on `close_eco2`):
  FLAT TIMING PASS in every mode and corner: setup +0.073 ns, hold
  +0.068 ns, `clk` skew 0.517 ns, insertion 2.43 to 3.23 ns, SRAM slack
  1.318 ns.

Both levels pass, so `signoff/pending` is empty; the table
below names the run behind each figure. Known weaknesses, not changed:

- The strip's top VDD rail under the partitions is fed only from the
  channels (sign-off IR 0.26% on the first routed top, so it stands).
- The top's macros have no halo in y. The row above the crystal table's
  SRAM broke the kit's N-well rule, and the ECO cuts it (doc/plan.rst,
  Floorplan); a new floorplan should keep the gap with a halo instead.
- The kit's antenna rule, read strictly (`make antenna-strict`: a metal
  counts until a diffusion joins the net), fails at both levels, though
  sign-off, the kit's deck and the router's check pass. Partition: 96
  markers on 18 gates, ratios 200.1 to 247.2 against 200; top: 114
  markers on 22 gates, worst 247.2. Most are SRAM input gates behind a
  long same-layer run into the pin, where the router counts its own wire
  but not the macro's (run record `runs/antenna_strict.rst`). The
  partition rebuilt with `SRAM_ANTENNA_SHARE=1` keeps 8 markers on one
  buffer at 200.1 and passes a release sign-off; both levels still have to
  be rebuilt and signed off with it.

`make signoff` has run end to end from a clean checkout (commit f64b942,
3 h 31 min, run record `runs/make_signoff_f64b942.rst`): both levels
rebuilt to GDS, and release runs of the sign-off command (`signoff run
--release`) gave SIGNOFF PASS at both levels with every figure equal to
the runs in the table below. Flat timing, scan shift, four-state, level,
SRAM slack and floorplan checks and the bench extras passed. It ended
failed on two steps: the strict antenna check (above), and `make bench`,
which did not make its own folder on a clean checkout; that is fixed, and
the bench passed when rerun in the same clone at ef43367. The commits
after f64b942 change the check steps and the bench target, and add a flow
option that is off by default; `make signoff` has not run end to end on
them.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput at `LANES` = 4 | 16.2 cycles per event | 16.00 | bench `workload`, 9a3e7e4 |
| memory BIST, all 19 macros | 50,000 cycles | 10,528 | bench `bist`, 9a3e7e4 |
| first kernel slot at port B | 9 cycles | 8 | `make bench-latency`, d204842 |
| testbench mutants, partition | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off `mutants`, 9a3e7e4 |
| testbench mutants, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off `mutants`, 9a3e7e4 |
| no control output unknown after reset | none | none (`FOURSTATE PASS`) | `make fourstate`, 5a20e4e |
| partition setup, slow corner | 0 ns | +0.646 ns (sign-off, extracted) | `lmr_part_freeze`, 694e5b9 |
| partition hold, fast corner | 0 ns | +0.055 ns (sign-off, extracted) | `lmr_part_freeze`, 694e5b9 |
| setup and hold, flat across both levels | 0 ns | setup +0.073 ns at the slow corner, hold +0.068 ns at the fast corner, every mode | `make flat-timing` on `close_eco2`, `lmr_top_close_eco2c` |
| SRAM paths, function mode | 0.5 ns setup slack | 1.318 ns, all 19 macros, flat at the slow corner | `make flat-timing` on `close_eco2`, `lmr_top_close_eco2c` |
| partition utilization | 52% | 52% | `lmr_part_freeze` |
| partition aspect | 3:2 | 1.500 | `lmr_part_grt` |
| channels between partitions | 50 um | 40 um | `lmr_top_place` |
| insertion delay, flat | 5.1 ns | `clk` 2.43 to 3.23 ns (slow) | `make flat-timing` on `close_eco2`, `lmr_top_close_eco2c` |
| skew, flat | 0.7 ns | `clk` 0.517 ns slow, 0.352 typical, 0.253 fast; `ring_clk` at most 0.098 ns | `make flat-timing` on `close_eco2`, `lmr_top_close_eco2c` |
| SRAM clock pins early, at most 0.2 ns | 0 to 0.2 ns | partition: within (sign-off `clocks`); top: 0.11 to 0.28 ns ahead of the mean at the tree stage | `lmr_part_freeze`, `lmr_top_clock` |
| static IR drop, both levels | 3% per rail | summed 0.141% VDD, 0.166% VSS (partition 0.058/0.060%, top 0.083/0.106%, sign-off) | `make check-levels` on `lmr_part_s4` and `lmr_top_close_eco2c` |
| scan chain lengths | within 10% | 602 to 613 flops over all 28 chains | `make check-floorplan`, `lmr_top_clock` |
| scan shift through every chain | every chain | 28 of 28 chains, lengths as traced | `make scan-shift-top` on `close_eco2` |
| router and antenna violations | 0 | 0 and 0 at both levels | `lmr_part_freeze`, `lmr_top_close_eco2c` |
| antenna ratio, strict reading of the kit's rule | 200 without a diode | **missed**: partition 247.2 (18 gates), top 247.2 (22 gates) | `make antenna-strict`, `make_signoff_f64b942` |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface specification, budgets, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and case generator |
| `tb/`, `tests/` | self-checking testbench, generated cases, unit tests, check cases |
| `constraints/` | SDC per level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks |
| `runs/` | run table and records |

## Tools

The project needs the machine's `signoff` command (the sign-off: only
SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2
kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog,
OpenSTA, OpenROAD, KLayout and Python 3.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks on both levels, the four-state run and the level checks' failing cases, the partition flow through detailed placement with the floorplan and grid checks, the partition's views, and early sign-off runs on both levels |
| `make bench` | the testbench's runs on the RTL, with their figures; it fails unless every run ends in BENCH PASS (`make test-bench`: its failing case) |
| `make bench-extra` | `LANES` = 2, stuck-bit BIST and first-slot latency runs |
| `make lmr_part-place`, `make lmr_top-place` | a level through detailed placement |
| `make lmr_top-eco`, `make lmr_top-eco2` | the routed top's two ECO rounds (repair on sign-off-like extraction), variants `<variant>_eco` and `<variant>_eco2`; sign-off and the checks read the second |
| `make check-floorplan`, `make sram-slack` | the project's floorplan and SRAM slack checks |
| `make fourstate`, `make scan-shift-part`, `make scan-shift-top` | the four-state run in Icarus, and the scan shift simulation of each level's routed netlist |
| `make flat-timing` | flat timing across both levels in every mode and corner, with insertion, skew and SRAM slack |
| `make check-levels` | IR drop of both levels summed per rail, and the balance of all 28 chains |
| `make antenna-strict` | the kit's antenna rule read strictly on each level's GDS (`make test-antenna-strict`: its failing case) |
| `make signoff` | both levels from a clean checkout to GDS, the partition's views, release runs of the sign-off command on each level (the partition's beside the top's layout) and every check above |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and constraints for integration |
