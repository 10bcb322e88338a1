"""Partition budgets from a boundary table (the file that make boundary-table writes).

For each port group, the table gives the budget pair that the partition was closed against, the
budget that each side's figures need (needed), the worst flat slack (flat) and the partition's
worst slack alone on the same pins (alone), setup and hold. The room of a group is the span of
budgets within which both sides meet on the layouts that the table was taken from:

    setup (max):  room = max + alone - needed    the top meets at needed, the partition at max + alone
    hold (min):   room = alone + needed - min    the top meets at needed, the partition at min - alone

Where one pin is the worst for both sides, the room equals the flat slack. The new budget gives
each side half of the room, rounded to the picosecond in the partition's favour:

    max' = floor(needed + room / 2)     min' = ceil(needed - room / 2)

Where either room is narrower than twice the least that each side keeps (3 ps), no budget gives both
sides that much on those layouts. The pair then stays as the partition was closed against it: the
partition's side of a port group is the one whose window between setup at the slow corner and hold at
the fast one is the narrower, and the top, held to the budget in its own layout flow, closes the rest.

Usage: derive_budgets.py TABLE MODE [held-group ...]
The table's first section of MODE at its setup corner is read; held groups (scan_en) keep their
budgets and are printed as they stand. Prints the budget table and the constraints' lines.
"""
import math
import sys

# the least that each side keeps, in ps
LEAST = 3.0


def fail(text):
    sys.exit(f"derive budgets: {text}")


def read_table(path, mode):
    with open(path) as handle:
        text = handle.read().splitlines()
    start = [index for index, line in enumerate(text) if line.startswith(f"{mode}: setup at ")]
    if not start:
        fail(f"{path} has no table of {mode}")
    rows = {}
    rules = 0
    for line in text[start[0] + 1:]:
        if line.startswith("="):
            rules += 1
            if rules == 3:
                break
            continue
        if rules != 2 or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 10:
            fail(f"unparsed row in {path}: {line}")
        rows[fields[0]] = fields[1:]
    if not rows:
        fail(f"{path}: no rows in the table of {mode}")
    return rows


def value(text, name):
    try:
        return float(text)
    except ValueError:
        fail(f"{name}: unparsed figure {text!r}")


if len(sys.argv) < 3:
    sys.exit(__doc__)
table, mode = sys.argv[1:3]
held = set(sys.argv[3:])
rows = read_table(table, mode)
derived = []
for group, fields in sorted(rows.items()):
    direction = fields[0]
    if group in held:
        derived.append((group, direction, value(fields[1], group), value(fields[5], group), None))
        continue
    old_max, need_max, flat_max, alone_max, old_min, need_min, flat_min, alone_min = (
        value(text, group) for text in fields[1:])
    room_max = old_max + alone_max - need_max
    room_min = alone_min + need_min - old_min
    if min(room_max, room_min) < 2 * LEAST:
        # too narrow to give each side its least: the pair that the partition was closed against
        new_max, new_min = int(old_max), int(old_min)
    else:
        new_max = math.floor(need_max + room_max / 2 + 1e-9)
        new_min = math.ceil(need_min - room_min / 2 - 1e-9)
    margins = (new_max - need_max, old_max + alone_max - new_max, need_min - new_min, alone_min + new_min - old_min)
    derived.append((group, direction, new_max, new_min, (room_max, room_min) + margins))

print(f"budgets derived from {table} ({mode}): half of each group's room to each side")
print()
print("===========  ======  =====  =====  ======  ======  =====  =====  ======  ======")
print("group        dir     max    room   top     alone   min    room   top     alone")
print("===========  ======  =====  =====  ======  ======  =====  =====  ======  ======")
for group, direction, new_max, new_min, figures in derived:
    if figures is None:
        print(f"{group:11s}  {direction:6s}  {new_max:5.0f}  -      -       -       {new_min:5.0f}  -      -       -")
        continue
    room_max, room_min, top_max, alone_max, top_min, alone_min = figures
    print(f"{group:11s}  {direction:6s}  {new_max:5d}  {room_max:5.1f}  {top_max:6.1f}  {alone_max:6.1f}  "
          f"{new_min:5d}  {room_min:5.1f}  {top_min:6.1f}  {alone_min:6.1f}")
print("===========  ======  =====  =====  ======  ======  =====  =====  ======  ======")
print()
print("top and alone: each side's margin at the new budget on the layouts of the table")
print()
for group, direction, new_max, new_min, _ in derived:
    print(f"  {direction:6s} {{{group}*}}  {new_max:4.0f}  {new_min:4.0f}")
