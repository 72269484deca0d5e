# Bank partition sign-off
include = "signoff/arc_bank.limits.toml"
design = "designs/arc_bank.json"

[files]
synth = "build/arc_bank/synth.v"
odb = "build/arc_bank/final.odb"
gds = "build/arc_bank/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/arc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arc_bank.shift.sdc"]

# Ring ports and the ring chain, 4 ns each way on ring_clk
[[timing.port]]
name = ["ring_*", "scan_in[4]", "scan_out[4]"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Core ports, the top's 550 ps share of the boundary cycle
[[timing.port]]
name = "*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched after global placement. The RTL uses scan_enable only as the test enable of its clock gates."

# Faults of the project's own floorplan check
[[fault]]
name = "ring_out_north"
patch = "tests/faults/ring_out_north.patch"
build = "make bank-place THREADS=2"
command = "make ci-floorplan CI_BANK_PLACED=build/arc_bank/place.odb"
says = "FAIL pins/sides"
needs = ["build/arc_bank/place.odb"]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
reason = "The registered core reset enters ring_clk through the ring node's arc_sync, so counter reads answer zero and state_lost is set while it is asserted."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_node.acknowledge_toggle"]
reason = "The request and acknowledge toggles of a counter read cross each way through a two-stage arc_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.g_bank_registers.control"]
reason = "Configuration bits are held in ring_clk and each is synchronized into clk on its own. The scrub interval is static, and a mixed value while it changes only moves one scrub."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_select", "u_ring_node.holding"]
reason = "The counter select is held while the synchronized request opens the capture clock gate, and the captured word is held while the synchronized acknowledge loads it into the frame."
