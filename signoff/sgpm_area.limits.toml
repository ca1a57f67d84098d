# ----------------------------------------------------------------------------
# sgpm_area.limits.toml : limits of the area release at 1.0 GHz
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 48000                   # planned placed cells

[limits]
ir_drop_pct = 2                 # static drop per rail

[timing]
max_delay_ns = 1.0              # crossings and asynchronous inputs

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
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

# Interface budgets outside the block, both directions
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

# Macro power counted for the drop, as in the deep-memory derivative
[power]
macro_mw.fakeram7_256x256   = 6.0
macro_mw.fakeregfile_128x64 = 2.0

# Throughput, cycles per CTU in the sustained workload
[[goal]]
figure = "bench_ctu_cycles"
max    = 16000

# Standard-cell area at sign-off, 6.7% below the deep-memory derivative's
# 7,895.6 um2
[[goal]]
figure = "cell_area_um2"
max    = 7370

# Cells' power on the workload at 1.0 ns, no higher than the deep-memory
# derivative's 11.142 mW
[[goal]]
figure = "cell_power_mw"
max    = 11.15
