# ----------------------------------------------------------------------------
# settings_compact.tcl : stage settings of the compact derivative
# ----------------------------------------------------------------------------

# Outline
# Fixed at RTL freeze at 55% starting utilization
set grade_settings(start_utilization) 0.55
set grade_settings(core_size)         {233.118 153.900}

# Line buffer
# The macro row leaves 26.7 um east of the walk caches, too little for the
# line buffer and its channel, so the line buffer stands mirrored in the
# south-east corner of the band, its pins facing a channel at the east edge.
set grade_settings(line_buffer_place)   band_east
set grade_settings(line_buffer_channel) 12.5

# Pins
# The base's pin order is kept on every edge. Each edge maps the base's pin
# positions to the derivative's by the knots below, in um along the edge
# (base, derivative). The R data pins face the line buffer's write data,
# the rest of R follows above them, and AR lies above the line buffer.
set grade_settings(pin_order_source) build/flow/2_2_pins.def
set grade_settings(pin_map,west)  {91.160 91.160   167.800 150.000}
set grade_settings(pin_map,east)  {19.356 104.412  36.176 121.232  75.612 123.200  85.328 132.916
                                   87.420 135.008  101.436 149.024}
set grade_settings(pin_map,north) {0.000 0.000     258.930 237.438}

# Clock tree
# Each SRAM clock pin is driven by a buffer of its own, since on a shared
# tree net its 25 fF takes the pin and the net past the clock-path
# transition limit at the slow corner.
set grade_settings(macro_clock_driver) BUFx12f_ASAP7_75t_L

# Placement
# About 87% of the cells belong in the band above the row, which they fill
# to about 53% after repair, and to about 62% with a site of padding on
# each side. The target density lies above that, so that the placer does
# not spread the band's logic into the pair channels.
set grade_settings(place_density) 0.70
