# ----------------------------------------------------------------------------
# utilization_tall_core.sed : floorplan made taller by one added row
# ----------------------------------------------------------------------------

# A floorplan made half again as tall by one row added at the top of an
# enlarged outline, which drops the starting utilization from 46% to 31%.
s/^DIEAREA ( 0 0 ) ( \([0-9]*\) [0-9]* ) ;/DIEAREA ( 0 0 ) ( \1 252720 ) ;/
/^DIEAREA /a ROW ROW_ADDED asap7sc7p5t 20250 246240 N DO 296 BY 1 STEP 54 0 ;
