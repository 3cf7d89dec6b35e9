include = "signoff/tsr.limits.toml"
design = "$eco/design.json"

[vars]
eco = "build/eco"                  # the patched copy and its synthesis (make eco-synth)
flow = "build/flow/tsr_eco_metal"  # the revision's flow folder
base = "build/flow/tsr"            # the base's flow folder, where the revision starts

[files]
synth = "$eco/flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tsr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsr_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by a scan flop after synthesis and stitches the chains by placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["pps_in"]
reason = "1PPS from outside the block, through tsr_sync in the time unit"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "asserted asynchronously, released through tsr_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "with test_mode high the reset synchronizers pass the reset pins straight to the registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.reg_req", "u_host.key_req", "u_host.fabric_up"]
reason = "fabric to core handshake requests and the fabric's reset state, through tsr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.reg_ack", "u_host.key_ack"]
reason = "core to fabric handshake acknowledges, through tsr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_host.held_word", "u_host.held_write", "u_host.held_wdata"]
reason = "register access held by the fabric while its request is up, loaded on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready"]
reason = "the core's ready state to the fabric, through tsr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_host.g_key_data[*].word"]
to = ["u_host.kw_data"]
reason = "staged key words held by the fabric while the key commit request is up, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_host.rsp_data"]
to = ["u_host.ahb_hrdata"]
reason = "register read data held by the core while its acknowledge is up, loaded on the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["mac0_tx_tkeep[0]", "mac0_tx_tkeep[1]", "mac1_tx_tkeep[0]", "mac1_tx_tkeep[1]"]
reason = "every reply leaves two to four bytes on its last beat (90, 110 and 96 bytes), so the two low byte enables are always high"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every access is a 32-bit word, so the byte address bits are not decoded, and NONSEQ and SEQ transfers are served alike"

# DECKS
# Over 10,000 cells a release leaves the kit's extra rules out, and so does every run here.
[decks]
extra_rules = false

# FROZEN BASE
# The revision rewires spare cells of the base's routed database and routes the changed nets in
# metal and vias alone, so the base layers, fill included, stay as they are. TopMetal1, which
# carries only the grid, keeps every shape. Outline, ports, pins and their order stay, and so do
# the clock trees, whose sinks include the spare occupancy flops already. The grid's Metal5
# straps share their layer with signals, so make check-eco-grid holds them instead.
[frozen]
start = "$base/final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "a metal-only change on the spare cells of the base"

# At most 300 instances added or moved, as the change was granted
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 300

# A change of metal and vias alone
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
