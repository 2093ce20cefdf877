# =====================================================================
# sph_part_eco3.limits.toml
# Sign-off limits of the SPH partition after ECO 3
# =====================================================================

# The same limits as the partition before the change: an ECO is held
# to every limit of the design it changes.

kind  = "block"
kit   = "asap7"

# Twice the planned 27,000 cells, because synthesis settings alone
# move the count by half. The planned size is tracked in the docs.
cells = 54000

# ---------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------

# The partition's share of the 3% static drop per rail. The top
# takes the other 2.0%, since the drops of both levels add.
[limits]
ir_drop_pct = 1.0

# SRAM power at full load
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 2.0 }

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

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
# Outline
# ---------------------------------------------------------------------

# Fixed at RTL freeze: 196.992 x 178.2 um, the frozen netlist and its
# five SRAMs at 52.5% utilization.
[[goal]]
figure = "die_area_um2"
max    = 35104
