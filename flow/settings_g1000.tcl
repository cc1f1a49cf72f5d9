# ----------------------------------------------------------------------------
# settings_g1000.tcl : stage settings of the 1000 MHz grade
# ----------------------------------------------------------------------------

# Outline
# The grade takes the 900 MHz grade's place in the SoC floorplan, so it
# keeps that core of 4715 sites by 624 rows.
set grade_settings(core_size) {254.610 168.480}

# Clock repair
# No revision is edited from the grade, so its clock repair may copy a
# clock gate whose net stays over the target after resizing.
set grade_settings(clock_gate_copies) 1

# Supply mesh
# The 11% higher SRAM power of the grade takes the static drop on VSS to
# 2.05% at the west TLB way on the 900 MHz grid, with the hot spots at the
# macros' supply pins and in the channels between them. The current there
# runs east to the nearest bumps along the M8 straps, so these take the
# layer's widest strap, 2.0 um for 1.2 um. M8 carries no signals, and the
# M9 straps under the bump feed points stay as they are.
set grade_settings(mesh_m8_width) 2.000
