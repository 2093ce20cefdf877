# =====================================================================
# pdn.tcl
# Power grid of the spine rows and over the partitions
# =====================================================================

set start_db $::env(TOP_BUILD)/2_1_floorplan.odb
source $::env(FLOW_DIR)/setup.tcl

# ---------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------
# Spine rows and mesh
# ---------------------------------------------------------------------

# M5 and M6 follow the partition's own straps (5.4 um pitch, M6 at
# 0.513 from its origin), and the rows of partitions stand a whole
# number of pitches apart, so the spine's M6 straps line up with both.
# M7 crosses every M6 pin of the partitions. M8 and M9 carry the bump
# feed down and across, with two straps of each rail under every bump
# (16 um squares, 40 um apart on each rail).
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 2.400 -pitch 8.0  -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 2.400 -pitch 8.0  -offset 11.028

# The deck wants wider spacing between the vias above M6 than the
# default arrays give, so the cuts get an explicit pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------

# The top's M7 straps land on each partition's M6 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells sph_part \
    -orient {R0 MY} -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# ---------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------

write_db  $build_dir/2_2_pdn.odb
write_def $build_dir/2_2_pdn.def
