# ----------------------------------------------------------------------------
# grid.tcl : power grid from M1 rails to the M9 supply mesh
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_pins slow
# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The block's supply pins are its M9 straps.
define_pdn_grid -name core -pins {M9}

# Rails
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins

# Straps
# The 18 nm rails are the largest resistance between a cell and the mesh:
# a strong clock buffer at a row end 10 um from the next M5 strap of its
# net dropped 16 mV. M5 therefore crosses the rails every 5.4 um for each
# net. M7 repeats at the pitch of M6, so that every 16.7 um macro has at
# least one M7 strap of each net to carry its current up to the mesh.
add_pdn_stripe -layer M5 -width 0.120 -pitch 5.40 -offset 1.35
add_pdn_stripe -layer M6 -width 0.288 -pitch 10.80 -offset 2.70
add_pdn_stripe -layer M7 -width 0.544 -pitch 10.80 -offset 5.40

# Supply mesh
# A VDD and VSS pair of M8 straps every 8.8 um covers the whole core. A
# second, denser set over the macro row was asked of the grid generator in
# an earlier version of this script and silently dropped, since it keeps one
# strap set per layer of a grid, so the routed runs have the uniform mesh
# and meet the drop limit with it. M9 straps alternate every 4 um, so that
# each 16 um bump pad lies over two straps of its net.
add_pdn_stripe -layer M8 -width [grade_setting mesh_m8_width 1.200] -spacing 1.000 -pitch 8.80 -offset 2.00
add_pdn_stripe -layer M9 -width 1.600 -pitch 8.00 -offset 2.00

# Vias
# The V6 and V8 arrays get wider cut pitches than the generated default,
# which puts cuts closer than the kit's spacing rules allow.
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

# The macros' supply stripes run east to west on M4. Dense M5 straps cross
# them, five pairs over a 256x128 and ten over the line buffer, and join
# the core grid's M6 straps above.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_64x256} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.120 -pitch 3.20 -offset 0.80
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_stage 2_3_grid
