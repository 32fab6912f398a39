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

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_part*.ring_rst_n"]
reason = "the ring reset passes straight through the top, and each partition synchronizes it itself, which the partition's sign-off checks"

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
