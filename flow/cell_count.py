# ----------------------------------------------------------------------
# cell_count.py   Logic cells of a synthesized netlist
# ----------------------------------------------------------------------

import json
import sys

stat = json.load(open(sys.argv[1]))
top = stat["design"]
cells = top.get("num_cells_by_type", {})

buffers = sum(count for name, count in cells.items() if name.startswith("sg13g2_buf_"))
ties = sum(count for name, count in cells.items() if name.startswith("sg13g2_tie"))
macros = sum(count for name, count in cells.items() if not name.startswith("sg13g2_"))
flops = sum(count for name, count in cells.items() if name.startswith(("sg13g2_dfr", "sg13g2_sdf", "sg13g2_dll", "sg13g2_dlh")))
total = top["num_cells"]
logic = total - buffers - ties - macros

rows = [
    ("cells",        total),
    ("macros",       macros),
    ("buffers",      buffers),
    ("ties",         ties),
    ("registers",    flops),
    ("logic_cells",  logic),
]
for name, value in rows:
    print(f"{name:<14}{value:>10}")
print(f"{'area_um2':<14}{top.get('area', 0):>10.0f}")
