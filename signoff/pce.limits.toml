# Hairstreak-PCE sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells as placed; this bar is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 5.0
fakeram_256x64 = 3.0
fakeram7_256x34 = 2.0

[timing]
max_delay_ns = 1.0

# core and ring clocks in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# west edge: write path, a distant neighbour
[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

# east edge: link controller, the adjacent neighbour
[[timing.port]]
name = ["lnk_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

# north edge: local parity update path
[[timing.port]]
name = ["pu_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

# south edge: register ring and scan, 4.5 ns of the 10 ns ring clock
[[timing.port]]
name = ["ring_*", "scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

# every other port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

# clocks and resets
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

# sustained workload: cycles per 4 KB RAID-6 update on the link
[[goal]]
figure = "bench_update_4k_cycles"
max = 257

# uncontended peer prepare to ACK or NACK, port registers included
[[goal]]
figure = "bench_prepare_ack_cycles"
max = 11

# outline frozen at RTL freeze (commit 8259282, 54% starting utilization, 1.5 times as tall as wide)
[[goal]]
figure = "die_width_um"
min = 224.099
max = 224.101

[[goal]]
figure = "die_height_um"
min = 333.989
max = 333.991
