# ----------------------------------------------------------------------
# poteau_memc_fast.limits.toml   Limits of the 1.2 GHz speed grade
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                 # planned size of the block, as for the 1.0625 GHz grade

# ======================================================================
# Clocks
# ======================================================================

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.833333      # 1.2 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 5.0           # 200 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0          # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# ======================================================================
# Port budgets, percent of the port's clock period
# ======================================================================

[[timing.port]]
name       = "fill_*"
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

[[timing.port]]
name       = "vec_*"
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

[[timing.port]]
name       = "pix_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

[[timing.port]]
name       = "fabric_*"
modes      = ["func"]
input_pct  = [0, 55]
output_pct = [0, 55]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

[[timing.port]]
name       = "reg_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

# ======================================================================
# Power, routing and goals
# ======================================================================

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# The specification's macro power at 1.0625 GHz, scaled to 1.2 GHz
[power]
macro_mw.fakeram_256x128 = 5.65
macro_mw.fakeram7_64x256 = 5.65
macro_mw.fakeram_256x64  = 3.39

[[goal]]
figure = "bench_block_cycles"  # cycles per block, first search read to the next
max    = 45
