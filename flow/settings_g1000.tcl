# ----------------------------------------------------------------------------
# settings_g1000.tcl : stage settings of the 1000 MHz grade
# ----------------------------------------------------------------------------

# Outline
# The grade takes the 900 MHz grade's place in the SoC floorplan, so it
# keeps that core of 4715 sites by 624 rows.
set grade_settings(core_size) {254.610 168.480}
