# =====================================================================
# sph_top_eco3.limits.toml
# Sign-off limits of the Retezat-SPH top level after ECO 1, ECO 2 and ECO 3
# =====================================================================

# The same limits as the top level before the change: an ECO is held
# to every limit of the design it changes.

kind  = "block"
kit   = "asap7"

# Twice the spine's planned 14,000 cells of its own, because synthesis
# settings alone move the count by half.
cells = 28000

# ---------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------

# The top's share of the 3% static drop per rail. Each partition
# takes the other 1.0%, since the drops of both levels add.
[limits]
ir_drop_pct = 2.0

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ---------------------------------------------------------------------
# Clocks by mode
# ---------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

# ---------------------------------------------------------------------
# Router ports by mode
# ---------------------------------------------------------------------

# The router is adjacent, so every input has the ingress budget and
# every output the egress budget, from the mean clock arrival.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.50]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5
against   = "mean"

# Scan shift at 100 MHz
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5
against   = "mean"

# ---------------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------------

# Pairs completed in the workload's steady window, as a percentage of
# 4/FOLD pairs a cycle, from the testbench line FIGURE pair_rate_pct.
[[goal]]
figure = "bench_pair_rate_pct"
min    = 98

# ---------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------

# Fixed at RTL freeze: 450 x 375 um, 1.2:1, around four partitions at
# 52.5% utilization, a 5.4 um channel between the rows and the spine.
[[goal]]
figure = "die_area_um2"
max    = 168750
