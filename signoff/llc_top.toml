# llc_top: the slice top level
include = "signoff/llc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/llc_top/results/asap7/llc_top/base/1_2_yosys.v"
odb = "build/llc_top/results/asap7/llc_top/base/6_final.odb"
gds = "build/llc_top/results/asap7/llc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_top_shift.sdc"]

# Macros inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# Hardened partitions
[[macro]]
name = "tag_subbank"
lef = "build/abstracts/tag_subbank/tag_subbank.lef"
gds = "build/tag_subbank/results/asap7/tag_subbank/base/6_final.gds"
lib = { slow = "build/abstracts/tag_subbank/tag_subbank_slow.lib", fast = "build/abstracts/tag_subbank/tag_subbank_fast.lib", typical = "build/abstracts/tag_subbank/tag_subbank_typical.lib" }

[[macro]]
name = "data_path"
lef = "build/abstracts/data_path/data_path.lef"
gds = "build/data_path/results/asap7/data_path/base/6_final.gds"
lib = { slow = "build/abstracts/data_path/data_path_slow.lib", fast = "build/abstracts/data_path/data_path_fast.lib", typical = "build/abstracts/data_path/data_path_typical.lib" }

# Ring-node crossings between ring_clk and core_clk
# Interface-fixed bits
[[allow]]
what = "constant_output"
names = ["da_cmd[0]", "da_cmd[1]", "da_cmd[2]", "da_cmd[3]", "da_cmd[4]", "da_cmd[5]", "da_cmd[6]", "da_cmd[7]", "da_cmd[8]", "da_cmd[9]", "da_cmd[10]", "da_cmd[11]", "da_cmd[12]", "da_cmd[13]", "da_cmd[14]", "da_cmd[15]"]
reason = "reserved bits of the data-array command, zero (Interface, section Data-array port)"

[[allow]]
what = "unread_input"
names = ["mreq_flit[0]", "mreq_flit[1]", "mreq_flit[2]", "mreq_flit[3]", "mreq_flit[4]", "mreq_flit[5]", "mreq_flit[6]", "mreq_flit[7]", "mreq_flit[8]", "mreq_flit[9]", "mreq_flit[10]", "mreq_flit[11]", "mreq_flit[12]", "mreq_flit[13]", "mreq_flit[14]", "mreq_flit[15]", "mreq_flit[16]", "mreq_flit[17]", "mreq_flit[18]", "mreq_flit[19]", "mreq_flit[20]"]
reason = "reserved bits of the request flit, zero and ignored (Interface, section Request flit)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset enters only the top's two-stage reset synchronizer, which asserts at once and releases on the second core_clk edge"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "the ring reset enters only the top's two-stage reset synchronizer on ring_clk"

[[crossing]]
scheme = "static"
from = ["u_data_path.memreq_flit", "u_data_path.rdrsp_flit"]
reason = "the data path drives the reserved and fixed-code bits of these flits constant (Interface, sections Memory request flit and Response flit), so its timing view has no clock arc for them"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cfg_request", "u_ring_node.cfg_ack", "u_ring_node.cfg_taken", "u_ring_node.stat_request", "u_ring_node.stat_ack"]
reason = "four-phase handshake flags of the configuration and statistics transfers, each into a two-stage synchronizer"

# The top leaves the ring node's cfg_written unread, so synthesis removes it and held_written
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_cfg"]
to = ["u_ring_node.cfg"]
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

# Budgets that the locked limits leave to the project: scan ports, and every port in shift mode
[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in[9]"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out[9]"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in[14]"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out[14]"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in[19]"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out[19]"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in[24]"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out[24]"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in[29]"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out[29]"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3125]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3125]

[[timing.port]]
name = "da_*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "mreq_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "mrsp_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "mdin_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "mdout_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "memreq_*"
modes = ["shift"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# Coverage
[[coverage.exclude]]
module = "subbank_deadline"
text = ["if ((lines_next[q] >> (LINES_W + 1)) != 0) begin"]
reason = "the count of valid lines of a phase cannot go below zero: every meta write takes off only a line that its row holds valid in that phase, every visit takes off only lines that it drops, and the Murphi pipeline model proves that no meta write works on a stale row, so the clamp to zero is never taken"
