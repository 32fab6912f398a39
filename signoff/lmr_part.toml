include = "signoff/lmr_part.limits.toml"
design = "designs/lmr_part.json"

# Equivalence and the decks on 2 mm2 with four banks run past the stock
# time-outs.
patience = 3

[vars]
variant = "base"
results = "build/flow/results/ihp-sg13g2/lmr_part/$variant"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lmr_part/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lmr_part/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmr_part/shift.sdc"]

# PORT BUDGETS
# Each crossing between the top and a partition is one register-to-register
# cycle. The split is derived in the budgets note; the top constrains the
# partition's pins with the complementary figures.
[timing]
max_fanout = 8
max_delay_ns = 10

[[timing.port]]
name = "desc_*"
input_ns = [-0.3, 5.7]
output_ns = [-0.35, 5.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "drn_*"
input_ns = [-0.3, 5.7]
output_ns = [-0.35, 5.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_*"
input_ns = [-0.3, 23.7]
output_ns = [-0.35, 23.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [-0.3, 23.7]
output_ns = [-0.35, 23.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# The top's macros, which the partition's bench simulates around it
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through lmr_reset_sync in their own domain"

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
scheme = "static"
from = ["part_id"]
reason = "tied at the top to the instance number and never changes"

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["desc_data[135]"]
reason = "bit 135 is reserved in both descriptor beats and is ignored by the partition"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the last chain passes from the ring_clk tree to the clk tree, transparent while ring_clk is low"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplan, and the chain ends reach the ports only then"
