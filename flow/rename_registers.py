#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rename_registers.py : give netlist registers the names of the routed base
# ----------------------------------------------------------------------------

import sys

# The revision's synthesis may end a register's name in another form suffix
# than the base did. The edit keeps the base's flop, so the netlists and the
# register ladder that lead the equivalence proof to it take the base's name.
pairs = dict(line.split() for line in open(sys.argv[1]) if line.strip())
for path in sys.argv[2:]:
    with open(path) as stream:
        text = stream.read()
    if path.endswith('.v'):
        for old, new in pairs.items():
            text = text.replace('\\%s ' % old, '\\%s ' % new)
    else:
        lines = []
        for line in text.split('\n'):
            lines.append('\t'.join(pairs.get(field, field) for field in line.split('\t')))
        text = '\n'.join(lines)
    with open(path, 'w') as stream:
        stream.write(text)
print('rename_registers: %d registers in %d files' % (len(pairs), len(sys.argv) - 2))
