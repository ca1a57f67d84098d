# ----------------------------------------------------------------------------
# sgpm_lowpower_1100.limits.toml : limits of the power release at 1.1 GHz
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 50000                   # planned placed cells

[limits]
ir_drop_pct = 2                 # static drop per rail

[timing]
max_delay_ns = 0.909            # crossings and asynchronous inputs, one clk period

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Interface budgets outside the block, both directions. They stay in ns as at
# 1.0 GHz, because the neighbouring logic's arrival is wire and clock-to-output.
[[timing.port]]
name      = "org_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "nbr_*"
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = "cmd_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name      = "hresetn"
modes     = ["func"]
input_ns  = [0.0, 1.000]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Layers
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power counted for the drop
[power]
macro_mw.fakeram7_64x256    = 3.0
macro_mw.fakeregfile_128x64 = 2.0

# Throughput, cycles per CTU in the sustained workload
[[goal]]
figure = "bench_ctu_cycles"
max    = 16000

# Outline of the derivative: the slot of 224.5 x 160.4 um, about a fifth
# smaller than the 1.0 outline, filled at 1.4:1 with the core height a multiple
# of eight rows (about 60% starting utilization)
[[goal]]
figure = "die_area_um2"
max    = 36000

[[goal]]
figure = "die_width_um"
min    = 219.8
max    = 224.5

[[goal]]
figure = "die_height_um"
min    = 157.0
max    = 160.4

# Power of the cells on the sustained workload at 0.909 ns, 12% below the
# compact derivative's 18.5 mW. The macros' Liberty part and the stated macro
# power are left out.
[[goal]]
figure = "cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 16.3
