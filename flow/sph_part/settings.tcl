# =============================================================================
# settings.tcl
# Partition floorplan and placement settings
# =============================================================================

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Core equals die. Width in sites of 0.054 um, height in rows of 0.27 um.
# The height is an odd number of M6 strap pitches (33), because the top
# stacks its partition rows on a 10.8 um grid and an even number would
# leave a 10.8 um channel, over the 10 um limit.
set site_name        asap7sc7p5t
set core_sites       3648
set core_rows        660
set target_util      0.52

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Keep-out around every SRAM, and the gap between the SRAMs that share a pin
# channel. The channel holds the port registers and about five hold buffers
# for each SRAM input.
set macro_halo       2.0
set channel_width    12.0
set istore_channel   12.0

# The bank pairs stand back to back with this gap, since M4 of the two
# SRAMs' edges closer than a spacing rule gave the router a violation.
set back_gap         0.2

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Spans of the east edge in um from the south corner.
set pin_layer        M4
set result_span      {4.0 82.5}
set control_span     {84.1 94.1}
set record_span      {95.7 174.2}

# -----------------------------------------------------------------------------
# Taps and grid
# -----------------------------------------------------------------------------

set tap_master       TAPCELL_ASAP7_75t_L
set tap_distance     25
set strap_pitch      5.4

# -----------------------------------------------------------------------------
# Routing and placement
# -----------------------------------------------------------------------------

set signal_layers    M2-M6
set clock_layers     M4-M6
set place_density    0.60
set scan_chains      2

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# A group in every 27 um square that holds logic (five strap pitches), so
# no logic cell lies more than about 19 um from one. The squares with the
# most registers of the sequencer, the fill and the configuration get a
# second group.
set spare_pitch          27.0
set spare_origin         {0.0 0.0}
set spare_dense_patterns {u_hseq.* u_test.* u_fill.* u_cfg.*}
set spare_dense_count    6

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew     30

# A BUFx4 took 100 ps at SS to drive an SRAM's clock pin, so the SRAMs were
# clocked up to 80 ps after the mean register and set the skew across both
# levels (96.6 ps in release 1.2, to the i-store's pin). A BUFx12f there
# brought the SRAMs to within 55 ps.
set sram_clock_buffer  BUFx12f_ASAP7_75t_L
set hold_margin        10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set route_adjustment   0.25
set fill_cells         {}
foreach flavour {L SL R} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
