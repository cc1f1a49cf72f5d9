# An exception that names no cell of either layout
s/^except = \[$/except = [\n    "u_lookup.no_such_register_q",/
