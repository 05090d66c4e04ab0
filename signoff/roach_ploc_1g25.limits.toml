# Roach-PLOC 1.25 GHz speed grade limits

kind = "block"
kit = "asap7"

# Planned size, a ceiling at twice the estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM counted at full rate for static drop
[power]
macro_mw.fakeram_256x128 = 5.0

# Core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Leaf stream from the abutting sort unit
[[timing.port]]
name = "leaf_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Node stream to the BVH writer across the cluster
[[timing.port]]
name = "node_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.5]
load_ff = 10.0

# Pass bound over the workload run
[[goal]]
figure = "pass_bound_excess_cycles"
value = "bench_build_cycles - bench_pass_clusters - bench_passes * (2 * bench_window_radius + 13) - 8 * bench_builds"
max = 0

# Release 1.1's outline, so the speed grade drops into the same slot
[[goal]]
figure = "die_area_um2"
max = 31000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.995
max = 2.005

# Workload build time at 800 ps
[[goal]]
figure = "workload_build_ns"
value = "bench_build_cycles * 0.800"
max = 8831
