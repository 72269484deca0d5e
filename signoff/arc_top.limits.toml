# Top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic is about 15,000 cells; this is a ceiling at twice that
cells = 30000

[limits]
# 2.5% per rail in all, shared as 2.0% in the top grid and 0.5% in each bank
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock at 1.0 GHz in func
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Register ring at 100 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Request interface, ready included
[[timing.port]]
name = "request_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

# Acknowledgment interface
[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.350]

# Insert interface, ready included
[[timing.port]]
name = "insert_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Verdict interface, ready included
[[timing.port]]
name = "verdict_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Replay interface, ready included
[[timing.port]]
name = "replay_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Register ring, 4 ns each way on ring_clk
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

# Sustained workload: requests accepted per cycle with traffic spread over the banks
[[goal]]
figure = "bench_request_rate"
min = 0.99

# Lookup latency without contention, request accepted to verdict or replay at the edge, in cycles
[[goal]]
figure = "bench_lookup_latency"
max = 10
