# ----------------------------------------------------------------------
# mpce.limits.toml : specification limits of the mpce block
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.5

# ---- clocks ----------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ctrl_clk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---- port budgets ----------------------------------------------------

[[timing.port]]
name      = "xp_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "hq_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ---- throughput ------------------------------------------------------

[[goal]]
figure = "bench_commands_per_kcycle"
min    = 500

[[goal]]
figure = "bench_completions_per_kcycle"
min    = 500

# ---- outline ---------------------------------------------------------

# Outline for 52% utilization, spares included: 29,202 um2 of standard
# cells and SRAMs in a core of 337.824 x 166.32 um, with a 2.16 um margin
# (die 342.144 x 170.64 um).
[[goal]]
figure = "die_area_um2"
min    = 57800
max    = 58500
