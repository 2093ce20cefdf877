# =====================================================================
# sph_top_eco3.toml
# Top level after ECO 1 beside the partition after ECO 3
# =====================================================================

include = ["signoff/sph_top_eco3.limits.toml", "signoff/sph_top.bumps.toml"]
design  = "build/eco3/source/design.json"

# The design file is the third patched copy's, whose RTL and cases hold
# all three changes. The top's layout is ECO 1's, not one wire changed, beside
# the partition after ECO 3, whose views, GDS and report are its own. A
# trial can point elsewhere with -D NAME=FOLDER.
[vars]
top_build  = "build/eco3/flowtop"
base_build = "build/flowtop"
part_views = "build/eco3/sph_part/abstract"
part_gds   = "build/eco3/sph_part/final.gds"

# After a functional change the reference is the patched RTL synthesized.
[files]
synth = "$top_build/1_synth.v"
def   = "$top_build/final.def"
gds   = "$top_build/final.gds"

# ---------------------------------------------------------------------
# Change in metal only
# ---------------------------------------------------------------------

# The ECO rewires spare cells of the base and routes only the nets it
# touched, so every cell, place, clock tree cell, pin and the outline
# stay the base's, and only wires and vias differ. The layers listed are
# held as they are: signal routing ends at M7, so the supply mesh on M8
# and M9 and the cuts up to it stay the base's, while M1 to M7 and their
# cuts carry the rerouted nets.
[frozen]
start  = "$base_build/final.def"
keep   = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "ECO 1 is made in metal only on the base's spare cells, and ECO 2 and ECO 3 change only the partition"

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
sdc  = ["constraints/sph_top.sdc"]
vars = { SPEED_GRADE = "800" }

[[mode]]
name = "shift"
sdc  = ["constraints/sph_top.sdc"]
vars = { SPEED_GRADE = "800" }

# ---------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------

# Views of the hardened partition, one Liberty file per corner, each
# written in a session of its own.
[[macro]]
name = "sph_part"
lef  = "$part_views/sph_part.lef"
gds  = "$part_gds"
lib  = { slow = "$part_views/sph_part_SS.lib", typical = "$part_views/sph_part_TT.lib", fast = "$part_views/sph_part_FF.lib" }
report = "build/signoff/sph_part_eco3/report.json"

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
hold   = { scan_en = 0, "u_part_*/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the spine's scan cells are swapped in after the floorplan, stitched ahead of the partition chains after global placement and stitched again leaf by leaf once the clock tree stands, so each partition's scan inputs are rewired from the top's scan inputs to the end of a spine chain; with scan_en low they reach only the partitions' scan cells' SI pins, which the function does not read"
