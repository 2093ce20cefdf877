# =====================================================================
# sph_part_eco3.toml
# SPH partition after ECO 2 and ECO 3
# =====================================================================

include = "signoff/sph_part_eco3.limits.toml"
design  = "build/eco3/source/designs/sph_part.json"

# The design file is the third patched copy's, whose RTL and cases hold
# all three changes. The layout is the base partition's routed database after
# both ECO stages. A trial can point elsewhere with -D NAME=FOLDER.
[vars]
part_build = "build/eco3/sph_part"
base_build = "build/sph_part"

# After a functional change the reference is the patched RTL synthesized.
[files]
synth = "$part_build/1_synth.v"
def   = "$part_build/final.def"
gds   = "$part_build/final.gds"

# ---------------------------------------------------------------------
# Change in metal only
# ---------------------------------------------------------------------

# The ECO rewires spare cells of the base and routes only the nets it
# touched, so every cell, place, clock tree cell, pin and the outline
# stay the base's, and only wires and vias differ. No layer is held
# whole: the partition's signal routing and its supply straps share M1
# to M6, so each of them can carry a rerouted net.
[frozen]
start  = "$base_build/final.def"
keep   = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "ECO 2 and ECO 3 are made in metal only on the base partition's spare cells, and signals and supply share M1 to M6, so no layer is held whole"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sph_part.sdc"]
vars = { SPEED_GRADE = "800" }

[[mode]]
name = "shift"
sdc  = ["constraints/sph_part.sdc"]
vars = { SPEED_GRADE = "800" }

# ---------------------------------------------------------------------
# Spine ports
# ---------------------------------------------------------------------

# One budget for all four placements, counted from the mean clock
# arrival: the spine's side of each port path takes 56% of the period,
# 0.70 ns at 1.25 ns (0.623 ns at 1.111 ns in sph_part_900.toml).
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 7
against   = "mean"

# res_valid's select and enable of the return station's 145 registers
# take the spine up to 653 ps, so it has 0.75 ns at both grades.
[[timing.port]]
name      = "res_valid"
output_ns = [0.0, 0.75]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 7
against   = "mean"

# scan_out drives a top scan_out pin, which carries the router's 500 ps
# output budget in the func mode and lies up to 177 ps of the top's
# wiring away, so it has 0.75 ns at both grades too.
[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.75]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 7
against   = "mean"

# ---------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan cells are swapped in after the floorplan, stitched after global placement and stitched again leaf by leaf once the clock tree stands"

# ---------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------

[power]
mode = "func"
