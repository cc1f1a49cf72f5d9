# supply_strap_moved.sed : the first M5 supply strap after the net header
# moved left by its last two digits of x, in DEF units
0,/NEW M5 120 + SHAPE STRIPE ( [0-9]* [0-9]* ) ( [0-9]* [0-9]* )/s/\(NEW M5 120 + SHAPE STRIPE ( [0-9]*\)[0-9][0-9]\( [0-9]* ) ( [0-9]*\)[0-9][0-9]\( [0-9]* )\)/\100\200\3/
