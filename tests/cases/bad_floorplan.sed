# ----------------------------------------------------------------------------
# bad_floorplan.sed : placed design with a turned macro and a south pin
# ----------------------------------------------------------------------------

# TLB way 1 mirrored like its neighbour, its back to the pin channel
/u_lookup\.u_tlb_way1\.u_macro fakeram_256x128/s/) N ;/) FN ;/

# AXI read-data last moved onto the south edge
/^ *- axi_rlast + NET/,/;/s/PLACED ( [0-9-]* [0-9-]* ) [NSEW]* ;/PLACED ( 100000 60 ) N ;/
