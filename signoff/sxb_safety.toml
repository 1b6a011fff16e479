include = "signoff/sxb_safety.limits.toml"
design = "designs/sxb_safety.json"

# The flow's synthesized netlist, and the routed database and GDS of its final stage
[files]
synth = "build/sxb_safety/synth.v"
odb = "build/sxb_safety/final.odb"
gds = "build/sxb_safety/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sxb_safety.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sxb_safety.shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["views/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["views/fakeram_256x64.v"]

# The sensor of the top, which the top-level testbench simulates around the safety partition
[[macro]]
name = "vt_monitor"
model = ["views/vt_monitor.v"]

# Partition budgets, as the specification derives them: half the period on each side, the
# slices' compare flag and error outputs straight to this partition (80%), their staged
# compare results (75%), ring ports to the next node (70%), and the fault outputs with the top's
# pin budget plus its wiring. The slices hold their compare and error outputs 15 ps after their
# reference edge in both modes, which is these inputs' minimum.
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["cmp_flag*", "route_error*", "credit_error*"]
modes = ["func"]
input_ns = [0.015, 0.75]

[[timing.port]]
name = ["cmp_exact*", "cmp_test*", "cmp_syndrome*"]
modes = ["func"]
input_ns = [0.015, 0.703]

[[timing.port]]
name = ["ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["fault_*"]
modes = ["func"]
output_ns = [0.0, 0.665]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.468]
output_ns = [0.0, 0.468]

[[timing.port]]
name = ["cmp_*", "route_error*", "credit_error*"]
modes = ["shift"]
input_ns = [0.015, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# The safety partition alone, with each slice's compare outputs driven separately
[[extra_bench]]
top = "safety_tb"
files = ["tb/safety_tb.sv"]
plusargs = ["+test=faults", "+test=selftest", "+test=log", "+test=ring", "+test=exact"]

# Scan chains are stitched by placement. The RTL declares the ports and ties scan_out low, and
# every flop takes SE from scan_en once it is swapped for its scan twin.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into chains after global placement"

# The partition keeps the slice's test port list, but has no reset synchronizer to bypass
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode selects a reset synchronizer's bypass; the safety partition has none, so no logic reads it"

# Ring node handshakes: each request and acknowledge crosses through an sxb_sync, and the data
# beside it is held stable from before the request rises until after the acknowledge falls
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge_fabric", "u_ring_node.request_ring", "u_ring_node.snapshot_acknowledge_fabric", "u_ring_node.snapshot_request_ring"]
reason = "four-phase request and acknowledge between the ring and the fabric, two-flop sxb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot_fabric"]
reason = "fabric status published as a snapshot held while the snapshot request is high, captured on the synchronized snapshot acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_kind", "u_ring_node.request_data", "u_ring_node.request_pattern"]
reason = "ring command and its pattern word held while the command request is high, copied into the fabric on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["proven_word", "log_record"]
reason = "proven word and log record loaded in the fabric by a PROVEN_SELECT or LOG_SELECT command before it is acknowledged and held until the next one, captured on the ring side when the synchronized command acknowledge completes the handshake"
