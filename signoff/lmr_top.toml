include = "signoff/lmr_top.limits.toml"
design = "designs/lmr_top.json"
patience = 3

# The top that sign-off reads is the one that the routed-database ECO's
# second round wrote, in the variant's _eco2 variant (flow/flow.mk); -D eco=
# reads the routed variant itself, and -D eco=_eco the first round's.
[vars]
variant = "base"
eco = "_eco2"
results = "build/flow/results/ihp-sg13g2/lmr_top/$variant$eco"
part = "build/flow/results/ihp-sg13g2/lmr_part/$variant"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MODES
# DECKS
# The kit's extra rules are left out at the top, as a release run leaves
# them out above 10,000 cells. They ran whole and clean on the partition,
# where the latch-up rule alone took 4.4 hours on one thread (run
# lmr_part_freeze); on the top's 14.3 mm2 they would run past a working
# session. The main rules run at both levels.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/lmr_top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lmr_top/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmr_top/shift.sdc"]

[timing]
max_fanout = 8
max_delay_ns = 10

# The scan ports keep their shift budgets in every mode, so that the
# constraints can state them where function mode cuts them with a false path.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "lmr_part"
lef = "$part/lmr_part.lef"
gds = "$part/6_final.gds"
lib = { slow = "$part/lmr_part_slow.lib", typical = "$part/lmr_part_typ.lib", fast = "$part/lmr_part_fast.lib" }

# POWER
# The chip feeds the TopMetal2 straps only at their west and east ends, so the
# static IR drop is taken from feed points 2 um inside each end of every strap:
# VDD straps at y = 29.34 + 60k um and VSS straps at y = 21.34 + 60k um.
[power]
sources.VDD = [
  ["TopMetal2", 13.52, 29.34], ["TopMetal2", 8251.12, 29.34], ["TopMetal2", 13.52, 89.34], ["TopMetal2", 8251.12, 89.34],
  ["TopMetal2", 13.52, 149.34], ["TopMetal2", 8251.12, 149.34], ["TopMetal2", 13.52, 209.34], ["TopMetal2", 8251.12, 209.34],
  ["TopMetal2", 13.52, 269.34], ["TopMetal2", 8251.12, 269.34], ["TopMetal2", 13.52, 329.34], ["TopMetal2", 8251.12, 329.34],
  ["TopMetal2", 13.52, 389.34], ["TopMetal2", 8251.12, 389.34], ["TopMetal2", 13.52, 449.34], ["TopMetal2", 8251.12, 449.34],
  ["TopMetal2", 13.52, 509.34], ["TopMetal2", 8251.12, 509.34], ["TopMetal2", 13.52, 569.34], ["TopMetal2", 8251.12, 569.34],
  ["TopMetal2", 13.52, 629.34], ["TopMetal2", 8251.12, 629.34], ["TopMetal2", 13.52, 689.34], ["TopMetal2", 8251.12, 689.34],
  ["TopMetal2", 13.52, 749.34], ["TopMetal2", 8251.12, 749.34], ["TopMetal2", 13.52, 809.34], ["TopMetal2", 8251.12, 809.34],
  ["TopMetal2", 13.52, 869.34], ["TopMetal2", 8251.12, 869.34], ["TopMetal2", 13.52, 929.34], ["TopMetal2", 8251.12, 929.34],
  ["TopMetal2", 13.52, 989.34], ["TopMetal2", 8251.12, 989.34], ["TopMetal2", 13.52, 1049.34], ["TopMetal2", 8251.12, 1049.34],
  ["TopMetal2", 13.52, 1109.34], ["TopMetal2", 8251.12, 1109.34], ["TopMetal2", 13.52, 1169.34], ["TopMetal2", 8251.12, 1169.34],
  ["TopMetal2", 13.52, 1229.34], ["TopMetal2", 8251.12, 1229.34], ["TopMetal2", 13.52, 1289.34], ["TopMetal2", 8251.12, 1289.34],
  ["TopMetal2", 13.52, 1349.34], ["TopMetal2", 8251.12, 1349.34], ["TopMetal2", 13.52, 1409.34], ["TopMetal2", 8251.12, 1409.34],
  ["TopMetal2", 13.52, 1469.34], ["TopMetal2", 8251.12, 1469.34], ["TopMetal2", 13.52, 1529.34], ["TopMetal2", 8251.12, 1529.34],
  ["TopMetal2", 13.52, 1589.34], ["TopMetal2", 8251.12, 1589.34], ["TopMetal2", 13.52, 1649.34], ["TopMetal2", 8251.12, 1649.34],
  ["TopMetal2", 13.52, 1709.34], ["TopMetal2", 8251.12, 1709.34],
]
sources.VSS = [
  ["TopMetal2", 13.52, 21.34], ["TopMetal2", 8251.12, 21.34], ["TopMetal2", 13.52, 81.34], ["TopMetal2", 8251.12, 81.34],
  ["TopMetal2", 13.52, 141.34], ["TopMetal2", 8251.12, 141.34], ["TopMetal2", 13.52, 201.34], ["TopMetal2", 8251.12, 201.34],
  ["TopMetal2", 13.52, 261.34], ["TopMetal2", 8251.12, 261.34], ["TopMetal2", 13.52, 321.34], ["TopMetal2", 8251.12, 321.34],
  ["TopMetal2", 13.52, 381.34], ["TopMetal2", 8251.12, 381.34], ["TopMetal2", 13.52, 441.34], ["TopMetal2", 8251.12, 441.34],
  ["TopMetal2", 13.52, 501.34], ["TopMetal2", 8251.12, 501.34], ["TopMetal2", 13.52, 561.34], ["TopMetal2", 8251.12, 561.34],
  ["TopMetal2", 13.52, 621.34], ["TopMetal2", 8251.12, 621.34], ["TopMetal2", 13.52, 681.34], ["TopMetal2", 8251.12, 681.34],
  ["TopMetal2", 13.52, 741.34], ["TopMetal2", 8251.12, 741.34], ["TopMetal2", 13.52, 801.34], ["TopMetal2", 8251.12, 801.34],
  ["TopMetal2", 13.52, 861.34], ["TopMetal2", 8251.12, 861.34], ["TopMetal2", 13.52, 921.34], ["TopMetal2", 8251.12, 921.34],
  ["TopMetal2", 13.52, 981.34], ["TopMetal2", 8251.12, 981.34], ["TopMetal2", 13.52, 1041.34], ["TopMetal2", 8251.12, 1041.34],
  ["TopMetal2", 13.52, 1101.34], ["TopMetal2", 8251.12, 1101.34], ["TopMetal2", 13.52, 1161.34], ["TopMetal2", 8251.12, 1161.34],
  ["TopMetal2", 13.52, 1221.34], ["TopMetal2", 8251.12, 1221.34], ["TopMetal2", 13.52, 1281.34], ["TopMetal2", 8251.12, 1281.34],
  ["TopMetal2", 13.52, 1341.34], ["TopMetal2", 8251.12, 1341.34], ["TopMetal2", 13.52, 1401.34], ["TopMetal2", 8251.12, 1401.34],
  ["TopMetal2", 13.52, 1461.34], ["TopMetal2", 8251.12, 1461.34], ["TopMetal2", 13.52, 1521.34], ["TopMetal2", 8251.12, 1521.34],
  ["TopMetal2", 13.52, 1581.34], ["TopMetal2", 8251.12, 1581.34], ["TopMetal2", 13.52, 1641.34], ["TopMetal2", 8251.12, 1641.34],
  ["TopMetal2", 13.52, 1701.34], ["TopMetal2", 8251.12, 1701.34],
]

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_part*.ring_rst_n"]
reason = "the ring reset passes straight through the top, and each partition synchronizes it itself, which the partition's sign-off checks"

[[crossing]]
scheme = "other"
from = ["u_ctrl.part_rst_n"]
to = ["u_part*.rst_n"]
modes = ["func", "bist"]
reason = "each partition's core reset also clears its ring station's two-flop copy of that reset on ring_clk, a reset crossing inside the partition that the partition's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through lmr_reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_part*.ring_rst_n"]
modes = ["bist"]
reason = "as in function mode, the partitions synchronize the ring reset that passes through the top"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["bist"]
reason = "memory BIST keeps scan_mode low, so the resets pass the synchronizers as in function mode"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode passes both reset ports straight to the flops, so the tester controls reset directly"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
to = ["u_station.u_core_ready_sync*"]
modes = ["func", "bist"]
reason = "the core reset clears the ring station's two-flop copy of it, which ring_clk releases two edges after the core"

[[crossing]]
scheme = "synchroniser"
from = ["*write_request", "*u_write_receiver.acknowledge", "*status_request", "*u_status_request_sync.q"]
reason = "request and acknowledge bits of the ring station's four-phase handshakes, each through lmr_sync"

[[crossing]]
scheme = "qualified"
from = ["*write_address", "*write_data", "*status_hold"]
reason = "held ring write and status words, taken only once the synchronized request has arrived"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
to = ["u_part*.scan_in*"]
modes = ["func", "bist"]
reason = "the chain inputs that pass to the partitions carry nothing in function and BIST modes: the tester holds them still and scan_en = 0 keeps them from every flop; shift mode times them on clk or ring_clk"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the top's last chain passes from the ring_clk tree to the clk tree, transparent while ring_clk is low"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplan, and the chain ends reach the ports only then"
