import hashlib
import os
import sys


def fail(text):
    sys.exit(f"boundary table: {text}")


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


def lines(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def number(text, path):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed figure {text!r} in {path}")


# one boundary session: budgets, each pin's flat slack and the worst path of each bus
def session(path, mode, corner):
    found = {"budget": {}, "slack": {}, "path": {}, "clock": {}}
    for fields in lines(path):
        kind = fields[0]
        if fields == ["mode", mode] or fields == ["corner", corner]:
            found[kind] = True
        elif kind in ("constraints", "reference") and len(fields) == 2:
            found[kind] = fields[1]
        elif kind == "clock" and len(fields) == 4:
            found["clock"][fields[1]] = (number(fields[2], path), number(fields[3], path))
        elif kind == "budget" and len(fields) == 5 and fields[2] in ("input", "output"):
            found["budget"][fields[1]] = (fields[2], number(fields[3], path), number(fields[4], path))
        elif kind == "slack" and len(fields) == 6:
            found["slack"][fields[1], fields[2], fields[3]] = (number(fields[4], path), number(fields[5], path))
        elif kind == "path" and len(fields) == 7 and fields[2] in ("setup", "hold"):
            found["path"][fields[1], fields[2]] = (number(fields[3], path), fields[4], fields[5], fields[6])
        else:
            fail(f"unparsed line in {path}: {' '.join(fields)}")
    for key in ("mode", "corner", "constraints", "reference"):
        if key not in found:
            fail(f"{path} is not of {mode} at {corner}, or names no {key}")
    if not found["budget"] or not found["clock"]:
        fail(f"{path} gives no budgets or no clock figures")
    return found


# the partition's own sign-off run: the slack of the worst path from each input port and to each output port
def alone(path):
    setup = {}
    hold = {}
    for fields in lines(path):
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            fail(f"unparsed slack line in {path}: {' '.join(fields)}")
        side, check, _, value, end, start = fields[1:]
        port = start if check in ("setup", "hold") else end
        table = setup if side == "max" else hold
        value = 1000.0 * float(value)
        table[port] = min(value, table.get(port, value))
    if not setup or not hold:
        fail(f"{path} gives no slack")
    return setup, hold


# the flat timing session's worst boundary path, which some partition pin must carry
def flat_boundary(path, check):
    for fields in lines(path):
        if fields[:3] == [check, "class", "boundary"]:
            return float(fields[3])
    fail(f"{path} gives no worst {check} boundary path")


# The partition's run must be the one whose parasitics the sessions read, or its slack belongs to
# another layout.
def same_run(inputs, spef):
    if not os.path.isfile(spef):
        fail(f"missing input {spef}")
    # hashed as make hashes it for the sessions: without the date line
    with open(spef, "rb") as handle:
        digest = hashlib.sha256(b"".join(line for line in handle if not line.startswith(b"*DATE "))).hexdigest()
    if not any(fields[0].split()[0] == digest for fields in lines(inputs)):
        fail(f"{spef} is not among the parasitics that the sessions read ({inputs})")


def figure(value):
    return "-" if value is None else f"{value:.1f}"


# The verdict on one table: a group's need outside its budget (the maximum above, the minimum below),
# negative flat slack, or the partition alone short of its budget, each a miss.
def judge(label, rows):
    misses = []
    for row in rows:
        port, _, high, need_high, flat_setup, alone_setup, low, need_low, flat_hold, alone_hold = row
        values = [None if text == "-" else float(text) for text in row[2:]]
        high, need_high, flat_setup, alone_setup, low, need_low, flat_hold, alone_hold = values
        if need_high is not None and need_high > high + 0.05:
            misses.append(f"{label} {port}: setup needs {need_high:.1f} ps, above its budget of {high:.1f}")
        if need_low is not None and need_low < low - 0.05:
            misses.append(f"{label} {port}: hold needs {need_low:.1f} ps, below its budget of {low:.1f}")
        for check, value in (("setup", flat_setup), ("hold", flat_hold)):
            if value is not None and value < 0:
                misses.append(f"{label} {port}: flat {check} slack {value:.1f} ps")
        for check, value in (("setup", alone_setup), ("hold", alone_hold)):
            if value is not None and value < 0:
                misses.append(f"{label} {port}: the partition alone misses {check} by {-value:.1f} ps")
    return misses


def table_rows(path):
    with open(path) as handle:
        text = handle.read().splitlines()
    tables = []
    label = None
    rules = 0
    for line in text:
        if line.startswith(("func", "shift")) and line.endswith("in ps"):
            label, rules = line[:-len(", in ps")], 0
            tables.append((label, []))
            continue
        if label is None:
            continue
        if line.startswith("==="):
            rules += 1
            if rules == 3:
                label = None
            continue
        if rules == 2 and line.strip():
            fields = line.split()
            if len(fields) != 10:
                fail(f"unparsed row in {path}: {line}")
            tables[-1][1].append(fields)
    if not tables or not all(rows for _, rows in tables):
        fail(f"{path} holds no boundary table")
    return tables


# make boundary-table-judge: the verdict on a table written before, such as a release's
if len(sys.argv) == 3 and sys.argv[1] == "--judge":
    misses = []
    for label, rows in table_rows(sys.argv[2]):
        misses += judge(label, rows)
    for miss in misses:
        print(f"FAIL {miss}")
    print(f"boundary table {sys.argv[2]}: {len(misses)} misses")
    sys.exit(1 if misses else 0)

out = setting("FLAT_OUT")
modes = setting("FLAT_MODES").split()
corners = setting("BOUNDARY_CORNERS").split()
bank_signoff = setting("BOUNDARY_BANK_SIGNOFF")

print(".. generated by flow/flat/boundary_table.py (make boundary-table)")
print()
misses = []
for mode in modes:
    for corner in corners:
        data = session(os.path.join(out, mode, corner, "boundary.tsv"), mode, corner)
        same_run(os.path.join(out, mode, corner, "inputs"), os.path.join(bank_signoff, "parasitics", f"{corner}.spef"))
        alone_setup, alone_hold = alone(os.path.join(bank_signoff, "timing", mode, corner, "sta.tsv"))
        if corner != corners[0] and data["budget"] != reference_budgets:
            fail(f"{mode}: the partition's budgets differ between {corners[0]} and {corner}")
        reference_budgets = data["budget"]

        # Each bus gives its worst pin over the eight instances. The needed figure is the budget that
        # would leave the partition alone with the slack that the pin has in flat timing.
        rows = []
        worst = {}
        for bus, (direction, budget_max, budget_min) in sorted(data["budget"].items()):
            row = [bus, direction]
            for check, budget, own in (("setup", budget_max, alone_setup), ("hold", budget_min, alone_hold)):
                index = 0 if check == "setup" else 1
                flat = [(value[index], instance, port) for (name, instance, port), value in data["slack"].items()
                        if name == bus and value[index] is not None]
                needed = [budget + (own[port] - slack if check == "setup" else slack - own[port])
                          for slack, instance, port in flat if port in own]
                path = data["path"].get((bus, check))
                if path is None:
                    fail(f"{mode} {corner}: no {check} path record for {bus}")
                lowest = min(flat)[0] if flat else None
                # both figures are rounded to 0.1 ps on their own, so they may differ by that much
                if (lowest is None) != (path[0] is None) or (lowest is not None and abs(lowest - path[0]) > 0.1 + 1e-6):
                    fail(f"{mode} {corner} {check} {bus}: worst pin slack {figure(lowest)} ps, worst path {figure(path[0])} ps")
                if path[1] == "boundary" and lowest is not None:
                    worst[check] = min(worst.get(check, lowest), lowest)
                if not needed:
                    need = None
                else:
                    need = max(needed) if check == "setup" else min(needed)
                own_worst = [own[port] for _, _, port in flat if port in own]
                row += [figure(budget), figure(need), figure(lowest), figure(min(own_worst) if own_worst else None)]
            rows.append(row)

        # The flat timing check's own worst boundary path must be one of these.
        for check in ("setup", "hold"):
            timed = flat_boundary(os.path.join(out, mode, corner, "timing.tsv"), check)
            if check not in worst or worst[check] > timed + 0.1 + 1e-6:
                fail(f"{mode} {corner} {check}: flat timing's worst boundary path has {timed:.1f} ps, "
                     f"and no partition pin carries it ({figure(worst.get(check))} ps)")

        label = f"{mode} at {corner}: setup and hold"
        misses += judge(label, rows)
        heading = ["port", "dir", "max", "needed", "flat", "alone", "min", "needed", "flat", "alone"]
        widths = [max(len(str(row[column])) for row in rows + [heading]) for column in range(len(heading))]
        rule = "  ".join("=" * width for width in widths)
        print(f"{label}, in ps")
        print()
        print(rule)
        for row in [heading, None] + rows:
            print(rule if row is None else "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        print(rule)
        print()

clocks = session(os.path.join(out, modes[0], corners[0], "boundary.tsv"), modes[0], corners[0])
print(f"clock at {clocks['reference']} (early, late), {modes[0]} {corners[0]}, in ps")
print()
print("=========  ======  ======")
print("instance   early   late")
print("=========  ======  ======")
for instance, (early, late) in sorted(clocks["clock"].items()):
    print(f"{instance:9s}  {early:6.1f}  {late:6.1f}")
print("=========  ======  ======")
print()
if misses:
    print(f"{len(misses)} misses:")
    print()
    for miss in misses:
        print(f"- {miss}")
        print(f"FAIL {miss}", file=sys.stderr)
    sys.exit(1)
print("Every group's needs lie within its budgets in every mode and corner, with no negative slack.")
