# Top level sign-off
# The bump plan gives the power sources of the drop analysis
include = ["signoff/arc_top.limits.toml", "signoff/arc_top.bumps.toml"]
design = "designs/arc_top.json"

[files]
synth = "build/arc_top/synth.v"
odb = "build/arc_top/final.odb"
gds = "build/arc_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/arc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arc_top.shift.sdc"]

# Scan ports in functional mode, the least budget of any port, since they
# carry no data in this mode (see the functional constraints)
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# Scan ports in shift, 4 ns each way from the tester
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional ports keep their functional budgets in shift
[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["insert_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["verdict_*", "replay_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Request and acknowledgment ports in shift, and every port's driver and load
[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Hardened bank, with the views of its own run and the GDS that its sign-off judged
[[macro]]
name = "arc_bank"
lef = "build/arc_bank/views/arc_bank.lef"
gds = "build/arc_bank/final.gds"
lib = { slow = "build/arc_bank/views/arc_bank_SS.lib", typical = "build/arc_bank/views/arc_bank_TT.lib", fast = "build/arc_bank/views/arc_bank_FF.lib" }

# Memories inside the bank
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

# Faults of the bench
# The bench holds every frame that reads no counter to the 9-cycle round trip
# and reads each node's addresses past its last counter.
[[fault]]
name = "ring_last_counter"
patch = "tests/faults/ring_last_counter.patch"
fails = "bench"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Each reset is asserted asynchronously and released through the two stages of its domain's arc_reset_sync."

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "The reset synchronizers keep plain flops that no chain passes through, so their two stages are the same in shift as in func."

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
reason = "The registered core reset enters ring_clk through the ring node's arc_sync, so counter reads answer zero while it is asserted."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_node.acknowledge_toggle"]
reason = "The request and acknowledge toggles of a counter read cross each way through a two-stage arc_sync."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_select", "u_ring_node.holding"]
reason = "The counter select is held while the synchronized request opens the capture clock gate, and the captured word is held while the synchronized acknowledge loads it into the frame."
