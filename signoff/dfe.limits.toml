# Bandung-DFE targets, from the requirements. Locked: the project's signoff/dfe.toml includes this file unchanged.
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is the ceiling that synthesis settings may move the count to
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW in every active macro, an estimate
[power]
macro_mw.fakeram7_128x64 = 3.0

# core and fabric clocks in the functional and MBIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# port budgets, by interface
[[timing.port]]
name = "axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "be_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fault_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.68]
load_ff = 10

# BIST status goes to the safety island beside the fault outputs
[[timing.port]]
name = "bist_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.68]
load_ff = 10

# while shifting, the tester drives and strobes every port at the scan budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# one 64-byte line every two core cycles, reads and writes combined, in any mix: the worst of the
# bench's throughput runs, which measure reads alone, full-line writes alone, partial-line writes alone
# (counted in back-end line transfers, a read-modify-write as two) and mixed traffic
[[goal]]
figure = "bench_max_cycles_per_line"
max = 2.0

# lockstep divergence to fault_lockstep, in core cycles
[[goal]]
figure = "bench_max_alarm_cycles"
max = 6

# MBIST of all 19 macros, start to done, in core cycles
[[goal]]
figure = "bench_max_bist_cycles"
max = 3000

# the outline frozen with the RTL: a 4:1 die of 407.16 x 101.79 um, 52% utilized
[[goal]]
figure = "die_area_um2"
min = 41440
max = 41450
