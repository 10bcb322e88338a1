"""The partition's budget view: its timing view with each port arc moved by the partition's own slack.

The top's layout flow times the partition pins against this view, so that it is held to its own share
of every boundary path (partition budgets document, Holding each side to its share). The partition's
sign-off times each port against its budget; the slack that it leaves there is the partition's share
of the boundary path, and flat timing's slack is the sum of the two shares. The view therefore takes
the real view and moves each port's arcs by that slack, and by the least that the top keeps:

    input setup and hold constraint    + (partition's slack + least)
    output clock-to-output, late       + (partition's setup slack + least)
    output clock-to-output, early      - (partition's hold slack + least)

The least is 3 ps of setup and 6 ps of hold.
Timed against it, the top reads at each partition pin the flat slack less the partition's share and
less the least: its own share, the budget less the budget that the boundary table gives as needed.
Everything else (pins, capacitances, slews, the clock tree paths on which the top's tree is balanced)
is the real view's.

The partition's slack at each port comes from its sign-off timing at the view's corner, the func mode
where the port is timed there. Scan ports are timed only in the shift mode; their setup slack is taken
at the func period (the shift slack less the difference of the periods), their hold slack as it is.
Ports that sign-off does not time (scan_en, held by case analysis) keep the real view's arcs.

Usage: budget_view.py REAL_LIB FUNC_STA_TSV SHIFT_STA_TSV FUNC_PERIOD_PS SHIFT_PERIOD_PS OUT_LIB
"""
import re
import sys

# The least, in ps, that the top keeps of every boundary path, since the flow repairs to a slack of zero:
# 3 ps of setup, and 6 of hold, since the view read the top's share of output hold paths up to 4 ps
# more generous than the boundary table on the layouts of release 1.0 (partition budgets document).
LEAST_PS = {"setup": 3.0, "hold": 6.0}


def fail(text):
    sys.exit(f"budget view: {text}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# {port: slack in ps} of the worst setup and hold path from each input port and to each output port
def port_slack(path):
    setup, hold = {}, {}
    for line in read(path).splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            fail(f"unparsed slack line in {path}: {line}")
        side, check, _, value, end, start = fields[1:]
        port = start if check in ("setup", "hold") else end
        try:
            value = 1000.0 * float(value)
        except ValueError:
            fail(f"unparsed slack in {path}: {line}")
        table = setup if side == "max" else hold
        table[port] = min(value, table.get(port, value))
    if not setup or not hold:
        fail(f"{path} gives no slack")
    return setup, hold


if len(sys.argv) != 7:
    sys.exit(__doc__)
real_path, func_path, shift_path, func_period, shift_period, out_path = sys.argv[1:]
try:
    period_gap = float(shift_period) - float(func_period)
except ValueError:
    fail("unparsed period")
func_setup, func_hold = port_slack(func_path)
shift_setup, shift_hold = port_slack(shift_path)

lines = read(real_path).splitlines()
ports = set(re.findall(r'^\s*pin\("([^"]+)"\) \{', "\n".join(lines), re.M))


def slack_of(port, check):
    func = func_setup if check == "setup" else func_hold
    shift = shift_setup if check == "setup" else shift_hold
    if port in func:
        return func[port]
    if port in shift:
        return shift[port] - period_gap if check == "setup" else shift[port]
    return None


out = []
pin = None
group = {}
moved = 0
kept = set()
position = 0
while position < len(lines):
    line = lines[position]
    position += 1
    match = re.match(r'\s*pin\("([^"]+)"\) \{', line)
    if match:
        pin = match.group(1)
    if re.match(r"\s*timing\(\) \{", line):
        group = {}
    match = re.match(r"\s*timing_type : (\w+);", line)
    if match:
        group["type"] = match.group(1)
    if re.match(r"\s*sdf_cond : ", line):
        group["early"] = True
    match = re.match(r"\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\) \{", line)
    out.append(line)
    if not match or pin == "clk" or group.get("type") not in ("setup_rising", "hold_rising", "rising_edge"):
        continue
    kind = group["type"]
    if kind == "rising_edge":
        check = "hold" if group.get("early") else "setup"
    else:
        check = "setup" if kind == "setup_rising" else "hold"
    slack = slack_of(pin, check)
    if slack is None:
        kept.add(pin)
        continue
    shift = slack + LEAST_PS[check]
    if kind == "rising_edge" and check == "hold":
        shift = -shift
    # the values, up to the closing parenthesis
    body = []
    while True:
        if position >= len(lines):
            fail(f"{pin}: table {match.group(1)} does not end")
        body.append(lines[position])
        position += 1
        if body[-1].rstrip().endswith(");"):
            break
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', " ".join(body))]
    if not rows:
        fail(f"{pin}: unparsed table {match.group(1)}")
    new_rows = [",".join(f"{value + shift:.2f}" for value in row) for row in rows]
    if len(new_rows) == 1:
        out.append(f' values("{new_rows[0]}");')
    else:
        out.append(" values(" + ",\\\n ".join(f'"{row}"' for row in new_rows) + ");")
    moved += 1

if not moved:
    fail(f"no port arc moved in {real_path}")
untimed = sorted(kept - {"scan_en"})
if untimed:
    fail(f"sign-off gives no slack for {', '.join(untimed[:5])}{' ...' if len(untimed) > 5 else ''}")
header = (f"/* budget view of {real_path}, written by flow/bank/budget_view.py: each port arc moved by the "
          f"partition's slack in {func_path} (scan ports: {shift_path}) and by {LEAST_PS['setup']:g} ps of setup "
          f"and {LEAST_PS['hold']:g} of hold */")
with open(out_path, "w") as handle:
    handle.write(header + "\n" + "\n".join(out) + "\n")
print(f"budget view: {out_path}, {moved} tables moved; kept as in the real view: {', '.join(sorted(kept)) or 'none'}")
