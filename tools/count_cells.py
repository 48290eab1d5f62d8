#!/usr/bin/env python3
# Cell counts from the synthesis report

import re
import sys

# Read the cell usage table
counts = {}
with open(sys.argv[1]) as report:
    for line in report:
        found = re.match(r"\s+(\d+)\s+[\d.]+\s+((?:sg13g2|RM)_\S+)$", line)
        if found:
            counts[found.group(2)] = int(found.group(1))

# Sort the cells by kind
macros = sum(n for cell, n in counts.items() if cell.startswith("RM_"))
buffers = sum(n for cell, n in counts.items() if re.match(r"sg13g2_(buf|inv)_", cell))
ties = sum(n for cell, n in counts.items() if re.match(r"sg13g2_tie", cell))
flops = sum(n for cell, n in counts.items() if re.match(r"sg13g2_s?dfr", cell))
gates = sum(n for cell, n in counts.items() if cell.startswith("sg13g2_slgcp"))
cells = sum(n for cell, n in counts.items() if not cell.startswith("RM_"))
if not cells:
    sys.exit("count_cells: no cells in %s" % sys.argv[1])
print("cells %d" % cells)
print("logic cells without buffers and inverters %d" % (cells - buffers - ties))
print("buffers and inverters %d" % buffers)
print("flops %d" % flops)
print("clock gates %d" % gates)
print("macros %d" % macros)
