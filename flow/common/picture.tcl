# =============================================================================
# picture.tcl
# Layout picture of a placed block
# =============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only; rails and straps would cover them. The detailed view
# draws cells that are under a pixel at this size.
proc picture_save {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Instances/names" visible true
    save_image -width 512 $::env(PICTURE_PNG)
}

gui::show picture_save false
