# goral_bpr, base revision: the limits that the hand-off sheet fixes.
kind = "block"
kit = "asap7"

# Twice the planned 50,000 logic cells: synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# The sheet's targets are at SS; its SRAM powers are counted on top of their views.
[power]
corner = "SS"

[power.macro_mw]
fakeram7_64x256 = 3.5
fakeram7_128x64 = 2.0

[timing]
max_slew_ns = 0.150

[[timing.clock]]
name = "core"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.005, 0.027]

[[timing.clock]]
name = "ctl"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.005, 0.027]

[[timing.clock]]
name = "core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.005, 0.027]

[[timing.clock]]
name = "ctl"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.005, 0.027]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "job_*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# About 3,000 cycles per 32x32 block at a row width of 8, scaling inversely with the width.
[[goal]]
figure = "block32_cycles_at_row8"
value = "bench_block32_cycles * bench_row_width / 8"
max = 3150
