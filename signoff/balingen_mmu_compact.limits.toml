# Balingen-MMU sign-off limits of the compact derivative, from the specification.
# The final drop's function at 900 MHz in an outline of its own; every timing, port, layer and power limit is the 900 MHz design's.
kind = "block"
kit = "asap7"

# Planned size of the final drop: 48,000 cells and 8% more (sign-off allows 1.5 times it).
cells = 51840

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks: functional periods, then scan shift for every clock.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["mac_clk"]
modes = ["func"]
period_ns = 1.2412
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Ports: outside delays of the neighbors in functional mode.
[[timing.port]]
name = ["enq_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["deq_*", "rel_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["crd_*"]
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and latency from the testbench's workload run.
[[goal]]
figure = "bench_enqueue_per_kcycle"
min = 1000

[[goal]]
figure = "bench_dequeue_per_kcycle"
min = 1000

[[goal]]
figure = "bench_rsp_latency_max"
max = 5

# Outline at the final drop's 56% utilization: the ECN revision's routed cell area of 9,986 um2 over 0.56, plus 5,822 um2 of macros,
# drawn near 3:2 as a core of 188.784 x 125.28 um and a die of 193.104 x 129.6 um (25,026.3 um2).
[[goal]]
figure = "die_area_um2"
max = 25027
