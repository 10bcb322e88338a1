"""The clock latency that the unit's timing views carry: the least and greatest clock tree path from
each clock pin, for a rising edge of 20 ps at the pin, at each corner (integration notes, Clock
latency).

Usage: latency.py VIEWS_FOLDER   (the folder of pvb_ss.lib, pvb_tt.lib and pvb_ff.lib)
"""
import bisect
import os
import re
import sys

EDGE_PS = 20.0


def fail(text):
    sys.exit(f"latency: {text}")


def interpolate(index, values, at):
    position = min(max(bisect.bisect_right(index, at) - 1, 0), len(index) - 2)
    return values[position] + (at - index[position]) / (index[position + 1] - index[position]) * (
        values[position + 1] - values[position])


if len(sys.argv) != 2:
    sys.exit(__doc__)
print("corner  clock  least (ps)  greatest (ps)")
for corner in ("ss", "tt", "ff"):
    path = os.path.join(sys.argv[1], f"pvb_{corner}.lib")
    if not os.path.isfile(path):
        fail(f"missing view {path}")
    text = open(path).read()
    templates = {match.group(1): [float(value) for value in match.group(2).split(",")]
                 for match in re.finditer(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]+)"\)', text)}
    for clock in ("clk", "hclk"):
        pin = re.search(r'pin\("%s"\)\s*\{(.*?)\n    \}' % clock, text, re.S)
        if not pin:
            fail(f"{path} has no pin {clock}")
        figures = []
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            group = re.search(r"timing_type : %s;(.*?)\n      \}" % kind, pin.group(1), re.S)
            table = group and re.search(r'cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)', group.group(1), re.S)
            if not table or table.group(1) not in templates:
                fail(f"{path}: no {kind} table on {clock}")
            figures.append(interpolate(templates[table.group(1)], [float(v) for v in table.group(2).split(",")], EDGE_PS))
        print(f"{corner.upper():6s}  {clock:5s}  {figures[0]:10.1f}  {figures[1]:13.1f}")
