include = "signoff/hj_lane.limits.toml"
design = "designs/hj_lane.json"

[files]
synth = "build/hj_lane/synth.v"
odb = "build/hj_lane/final.odb"
gds = "build/hj_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hj_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hj_lane.shift.sdc"]

# Port budgets of version 2, frozen (mariestad-hj specification, section Lane budgets). The test
# pins keep half the core period from version 1, and the core pins take the top's measured share.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = ["rst_n", "tup_valid", "tup_op", "tup_slot", "tup_key", "tup_row", "res_credit"]
modes = ["func"]
input_ns = [0.0, 0.640]

[[timing.port]]
name = ["tup_credit", "res_valid", "res_kind", "res_key", "res_build_row", "res_probe_row"]
modes = ["func"]
output_ns = [0.0, 0.510]

[[timing.port]]
name = ["ring_in_data*", "ring_in_frame", "ring_rst_n", "ring_out_data*", "ring_out_frame", "scan_in[3]", "scan_out[3]"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# counter snapshot from the core clock to the ring clock
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_snapshot.request", "u_ring.u_snapshot.acknowledge"]
gated_by = ["core_rst", "ring_rst"]
modes = ["func"]
reason = "request and acknowledge of the snapshot handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_snapshot.shadow"]
modes = ["func"]
reason = "held data, loaded only while request and acknowledge are low and copied after the synchronized request"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["core_rst", "ring_rst"]
modes = ["func"]
reason = "each side sees the other's reset through a two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and the RTL drives scan_out low"
