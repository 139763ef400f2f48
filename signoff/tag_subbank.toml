# tag_subbank: one tag sub-bank
include = "signoff/tag_subbank.limits.toml"
design = "designs/tag_subbank.json"
patience = 3

[files]
synth = "build/tag_subbank/results/asap7/tag_subbank/base/1_2_yosys.v"
odb = "build/tag_subbank/results/asap7/tag_subbank/base/6_final.odb"
gds = "build/tag_subbank/results/asap7/tag_subbank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tag_subbank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tag_subbank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Macros of the other partition, for the bench, which simulates the whole slice
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# Ring-node crossings between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cfg_request", "u_ring_node.cfg_ack", "u_ring_node.cfg_taken", "u_ring_node.stat_request", "u_ring_node.stat_ack"]
reason = "four-phase handshake flags of the configuration and statistics transfers, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_cfg", "u_ring_node.held_written"]
to = ["u_ring_node.cfg", "u_ring_node.cfg_written"]
reason = "the ring side holds the configuration word while cfg_request is high, and the core loads it only on the synchronized request (cfg_take)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.stat_held"]
to = ["u_ring_node.stat_ring"]
reason = "the core loads the statistics word once for each request, before it raises stat_ack, and the ring side captures it only on the synchronized acknowledge (stat_capture)"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Port budgets of this partition, from the constraints document
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Generated port budgets, from the flat timing: begin
# Written by 'python3 scripts/port_budgets.py SLOW FAST' from partition_budgets.txt of the two corners; do not edit by hand
# Each entry holds the slow corner's largest and the fast corner's smallest outside delay over the placements, in ns

# Request
[[timing.port]]
name = ["req_valid", "req_op[*]", "req_txid[*]", "req_set[*]", "req_tag[*]", "req_way[*]", "req_state[*]", "req_dirty", "req_buffer[*]"]
modes = ["func"]
input_ns = [0.0, 0.796]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Request credit
[[timing.port]]
name = ["req_credit"]
modes = ["func"]
output_ns = [0.0, 0.729]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Response
[[timing.port]]
name = ["rsp_valid", "rsp_flit[*]"]
modes = ["func"]
output_ns = [0.0, 0.832]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# To data path
[[timing.port]]
name = ["dmd_valid", "dmd_op[*]", "dmd_set[*]", "dmd_way[*]", "dmd_buffer[*]", "dmd_txid[*]", "dmd_state[*]", "dmd_dirty", "swp_valid", "swp_op", "swp_set[*]", "swp_way[*]", "swp_tag[*]", "swp_urgent"]
modes = ["func"]
output_ns = [0.0, 0.911]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# From data path
[[timing.port]]
name = ["dmd_done", "swp_done", "wb_ticket"]
modes = ["func"]
input_ns = [-0.011, 0.729]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Control
[[timing.port]]
name = ["rst_n", "cfg_n[*]", "cfg_m[*]", "phase[*]", "init_done"]
modes = ["func"]
input_ns = [-0.009, 0.758]
output_ns = [0.0, 0.729]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Generated port budgets: end

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.729]
output_ns = [0.0, 0.729]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
