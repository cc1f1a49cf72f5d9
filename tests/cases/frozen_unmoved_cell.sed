# An exception that names a cell in both layouts at one place
s/^except = \[$/except = [\n    "u_lookup.u_tlb_way0.u_macro",/
