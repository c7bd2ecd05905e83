# Balingen-MMU sign-off limits of the 1 GHz speed grade, from the specification.
# The grade keeps the function, ports, mac_clk, scan shift and outline of the 900 MHz design; only core_clk is faster.
kind = "block"
kit = "asap7"

# Planned size: about 48,000 cells (sign-off allows 1.5 times it).
cells = 48000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks: functional periods, then scan shift for every clock.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.000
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

# Ports: outside delays of the neighbors in functional mode, as in the 900 MHz design.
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

# Throughput and latency from the testbench's workload run: one admission and one dequeue per cycle, 1,000 Mpps each way.
[[goal]]
figure = "bench_enqueue_per_kcycle"
min = 1000

[[goal]]
figure = "bench_dequeue_per_kcycle"
min = 1000

[[goal]]
figure = "bench_rsp_latency_max"
max = 5

# The 900 MHz design's outline: die 195.696 x 131.76 um.
[[goal]]
figure = "die_area_um2"
max = 25785
