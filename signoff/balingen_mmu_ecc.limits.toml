# Balingen-MMU sign-off limits of the ECC derivative, from the specification.
# The low-power revision's function with a SECDED code on the descriptor store, in release 1.0's outline and pins at 900 MHz;
# every timing, port, layer and power limit is the 900 MHz design's.
kind = "block"
kit = "asap7"

# Planned size: the low-power revision's about 50,200 cells and about 3,000 for the code (sign-off allows 1.5 times it).
cells = 53000

[limits]
ir_drop_pct = 2.0

# Power on the testbench's workload run, in functional mode at the typical corner, with each macro's assumed power
# counted whole: the specification's 4 mW for the 256x64 and 1.5 mW for the 32x46, and for the 256x34 2.75 mW,
# from a fixed part for each macro and a part for each bit fitted through those two figures
[power]
workload = "test=workload,marking=workload,ecn=saturate"
mode = "func"
corner = "TT"
macro_mw = { fakeram7_256x34 = 2.75, fakeregfile_32x46 = 1.5 }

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

# Release 1.0's outline, which the derivative keeps with every pin: 195.696 x 131.76 um.
[[goal]]
figure = "die_area_um2"
max = 25785
