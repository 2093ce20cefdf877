# =====================================================================
# sph_top_900.toml
# Sign-off configuration of the Retezat-SPH top level, 900 MHz speed grade
# =====================================================================

include = ["signoff/sph_top_900.limits.toml", "signoff/sph_top.bumps.toml"]
design  = "design.json"

# The same netlists, DEF, GDS and views as sph_top.toml: one layout
# serves both grades. The modes name the grade, which sets the period in
# the SDC, and the partition's report is that of its 900 MHz run, whose
# power the drop analysis takes.
#
# The top's build folder and the partition's views and GDS. A trial
# can point elsewhere with -D NAME=FOLDER.
[vars]
top_build  = "build/flowtop"
part_views = "build/sph_part/abstract"
part_gds   = "build/sph_part/final.gds"

[files]
synth = "$top_build/1_synth.v"
def   = "$top_build/final.def"
gds   = "$top_build/final.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sph_top.sdc"]
vars = { SPEED_GRADE = "900" }

[[mode]]
name = "shift"
sdc  = ["constraints/sph_top.sdc"]
vars = { SPEED_GRADE = "900" }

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
report = "build/signoff/sph_part_900/report.json"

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

# ---------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------

# The workload runs at the grade's period, as the bench's +period_ns sets
# it; the bump file gives the mode and the feed points.
[power]
workload = "case=workload +period_ns=1.111"
