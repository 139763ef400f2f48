# data_path: the data path
include = "signoff/data_path.limits.toml"
design = "designs/data_path.json"
patience = 3

[files]
synth = "build/data_path/results/asap7/data_path/base/1_2_yosys.v"
odb = "build/data_path/results/asap7/data_path/base/6_final.odb"
gds = "build/data_path/results/asap7/data_path/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/data_path.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/data_path_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# Macros of the other partition, for the bench, which simulates the whole slice
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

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

# Outputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["da_cmd[0]", "da_cmd[1]", "da_cmd[2]", "da_cmd[3]", "da_cmd[4]", "da_cmd[5]", "da_cmd[6]", "da_cmd[7]", "da_cmd[8]", "da_cmd[9]", "da_cmd[10]", "da_cmd[11]", "da_cmd[12]", "da_cmd[13]", "da_cmd[14]", "da_cmd[15]"]
reason = "reserved bits of the data-array command, zero (Interface, section Data-array port)"

[[allow]]
what = "constant_output"
names = ["memreq_flit[0]", "memreq_flit[1]", "memreq_flit[2]", "memreq_flit[3]", "memreq_flit[4]", "memreq_flit[5]", "memreq_flit[6]", "memreq_flit[7]", "memreq_flit[8]", "memreq_flit[9]", "memreq_flit[10]", "memreq_flit[11]", "memreq_flit[12]", "memreq_flit[13]", "memreq_flit[14]", "memreq_flit[15]", "memreq_flit[16]", "memreq_flit[17]", "memreq_flit[18]", "memreq_flit[19]", "memreq_flit[20]", "memreq_flit[21]", "memreq_flit[22]", "memreq_flit[23]", "memreq_flit[24]", "memreq_flit[25]", "memreq_flit[26]", "memreq_flit[27]", "memreq_flit[28]", "memreq_flit[29]", "memreq_flit[76]", "memreq_flit[77]", "memreq_flit[78]", "memreq_flit[79]"]
reason = "memory request flit: bits 29 to 0 are reserved and zero, and the opcode in bits 79 to 76 is always 1 (writeback), the only request the slice sends (Interface, section Memory request flit)"

[[allow]]
what = "constant_output"
names = ["rdrsp_flit[6]", "rdrsp_flit[7]", "rdrsp_flit[8]", "rdrsp_flit[9]", "rdrsp_flit[10]", "rdrsp_flit[11]", "rdrsp_flit[12]", "rdrsp_flit[13]", "rdrsp_flit[14]", "rdrsp_flit[15]", "rdrsp_flit[16]", "rdrsp_flit[17]", "rdrsp_flit[18]", "rdrsp_flit[19]", "rdrsp_flit[20]", "rdrsp_flit[21]", "rdrsp_flit[22]", "rdrsp_flit[23]", "rdrsp_flit[24]", "rdrsp_flit[25]", "rdrsp_flit[26]", "rdrsp_flit[27]", "rdrsp_flit[28]", "rdrsp_flit[44]", "rdrsp_flit[45]", "rdrsp_flit[46]", "rdrsp_flit[47]"]
reason = "the data path sends only READ_DATA responses, whose code in bits 47 to 44 is fixed and whose bits 28 to 6 are zero (Interface, section Response flit)"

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

# Data array
[[timing.port]]
name = ["da_cmd[*]", "da_wdata[*]", "da_rdata[*]", "da_rvalid", "da_phase"]
modes = ["func"]
input_ns = [-0.002, 0.729]
output_ns = [0.0, 0.729]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Write data
[[timing.port]]
name = ["mdin_valid", "mdin_flit[*]", "mdin_credit", "line_valid", "line_buffer[*]"]
modes = ["func"]
input_ns = [0.0, 0.729]
output_ns = [0.0, 0.729]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Read data
[[timing.port]]
name = ["mdout_valid", "mdout_flit[*]", "mdout_credit"]
modes = ["func"]
input_ns = [0.0, 0.729]
output_ns = [0.0, 0.729]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Memory
[[timing.port]]
name = ["memreq_valid", "memreq_flit[*]", "memreq_credit"]
modes = ["func"]
input_ns = [0.0, 0.729]
output_ns = [0.0, 0.729]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Read response
[[timing.port]]
name = ["rdrsp_valid", "rdrsp_flit[*]"]
modes = ["func"]
output_ns = [-0.014, 0.729]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Control
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.729]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Commands
[[timing.port]]
name = ["dmd_*", "swp_*", "wb_ticket[*]"]
modes = ["func"]
input_ns = [0.0, 0.729]
output_ns = [-0.011, 0.729]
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
