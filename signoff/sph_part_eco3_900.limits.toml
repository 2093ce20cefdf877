# =====================================================================
# sph_part_eco3_900.limits.toml
# SPH partition after ECO 3, 900 MHz speed grade
# =====================================================================

# The same limits as the 900 MHz partition before the change: an ECO is held
# to every limit of the design it changes.

# The faster grade of the same partition: every limit of the 800 MHz
# grade, with the functional period at 900 MHz and the SRAMs' full-load
# power scaled with their access rate.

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

# SRAM power at full load: 3 and 2 mW at 800 MHz, times 900/800
[power]
macro_mw = { fakeram_256x128 = 3.375, fakeram7_64x256 = 2.25 }

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ---------------------------------------------------------------------
# Clocks by mode
# ---------------------------------------------------------------------

# 900 MHz at SS
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.111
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
