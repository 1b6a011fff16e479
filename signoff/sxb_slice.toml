include = "signoff/sxb_slice.limits.toml"
design = "designs/sxb_slice.json"

# The flow's synthesized netlist, and the routed database and GDS of its final stage
[files]
synth = "build/sxb_slice/synth.v"
odb = "build/sxb_slice/final.odb"
gds = "build/sxb_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sxb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sxb_slice.shift.sdc"]

# Macros of the rest of the design, which the top-level testbench simulates around the slice
[[macro]]
name = "fakeram7_64x28"
model = ["views/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]

[[macro]]
name = "vt_monitor"
model = ["views/vt_monitor.v"]

# Partition budgets, as the specification derives them: inputs come from top registers beside
# the slice's edge (35% of the period), outputs go to registers across the die (half), the
# compare flag and error outputs straight to the safety partition (70%), the staged compare
# results the same way (75%), ring ports to the next node or the die's ring_out pins (70%).
# The compare and error outputs are held 15 ps after the reference edge in both modes.
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["cmp_flag", "route_error", "credit_error"]
modes = ["func"]
output_ns = [-0.015, 0.656]

[[timing.port]]
name = ["cmp_exact", "cmp_test", "cmp_syndrome*"]
modes = ["func"]
output_ns = [-0.015, 0.703]

[[timing.port]]
name = ["ring_rst_n", "slice_id*"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.328]
output_ns = [0.0, 0.468]

[[timing.port]]
name = ["cmp_*", "route_error", "credit_error"]
modes = ["shift"]
output_ns = [-0.015, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan chains are stitched by placement. The RTL declares the ports and ties scan_out low, and
# every flop takes SE from scan_en once it is swapped for its scan twin.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into chains after global placement"

# The slice alone, for what the top cannot drive: test beats on consecutive cycles and one-cycle
# resets of the slice's own rst_n
[[extra_bench]]
top = "slice_tb"
files = ["tb/sxb_tb_pkg.sv", "tb/slice_tb.sv"]
plusargs = ["+test=testbeats", "+test=reset"]

# The slice's resets come synchronized from the top, so it has no synchronizer to bypass
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode selects a reset synchronizer's bypass; the slice's resets are synchronized at the top, so no logic in the slice reads it"

# Ring node STATUS handshake: request and acknowledge cross through an sxb_sync each, and the
# fabric's status word is held from the acknowledge's rise until the request falls
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge_fabric", "u_ring_node.request_ring"]
reason = "four-phase request and acknowledge between the ring and the fabric, two-flop sxb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.status_fabric"]
to = ["u_ring_node.status_ring"]
reason = "status word loaded as the acknowledge rises and held until the request falls, captured on the synchronized acknowledge"
