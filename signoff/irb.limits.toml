# Bonette-IRB engine, limits from the specification
kind = "block"
kit = "asap7"

# planned size ceiling, twice the 50,000-cell estimate
cells = 100000

# block share of the 3% per rail, the NPU grid keeps the other 1%
[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.0

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# scan shift, both clocks at 250 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# streams meet the crossbar flop to flop
[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# APB and interrupt
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "irq"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# every port in scan shift, half the shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# sustained workload, 32-128-32 block on a 16-column stripe of 64 rows
[[goal]]
figure = "bench_cycles_per_pixel"
max = 310

# outline fixed at RTL freeze: core 239.274 x 170.910 um at 54% utilization,
# die 245.322 x 175.230 um at 1.4:1, long side south
[[goal]]
figure = "die_area_um2"
min = 42980
max = 42995
