# =====================================================================
# image.tcl
# Writes a picture of the placed top
# =====================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PART_LEF)
read_def $::env(IMAGE_DEF)

# Cells, macros and the M5 to M7 straps only, so that the spine's
# placement in the trunk and foot stays visible.
set options {}
foreach layer {M1 M2 M3 M4 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}

save_image -resolution 0.25 {*}$options $::env(IMAGE_PNG)
