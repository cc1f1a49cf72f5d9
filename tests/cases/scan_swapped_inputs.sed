# ----------------------------------------------------------------------------
# scan_swapped_inputs.sed : routed netlist with two scan inputs exchanged
# ----------------------------------------------------------------------------

# A routed netlist with the scan inputs of chains 3 and 4 exchanged, so
# that neither chain's pattern comes out where it is expected.
s/(scan_in\[3\])/(scan_in_exchanged)/g
s/(scan_in\[4\])/(scan_in[3])/g
s/(scan_in_exchanged)/(scan_in[4])/g
