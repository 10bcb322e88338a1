import csv
import os
import sys

LIMIT_PCT = float(os.environ.get("IR_LIMIT_PCT", "3.0"))
RAILS = ("VDD", "VSS")

# the typical corner's supply, at which sign-off runs its analysis
SUPPLY_V = 0.7


# worst static drop of one rail in one level's sign-off analysis, in volts, and the instances it lists
def worst_drop(folder, rail, standin=False):
    path = os.path.join(folder, f"{rail}.voltage.csv") if standin else os.path.join(folder, "ir", f"{rail}.voltage.csv")
    voltages = {}
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
            raise ValueError(f"{path}: unexpected header {header}")
        for row in rows:
            if len(row) != len(header):
                raise ValueError(f"{path}: unparsed line {row}")
            voltage = float(row[-1])
            previous = voltages.get(row[0])
            voltages[row[0]] = voltage if previous is None else (min if rail == "VDD" else max)(previous, voltage)
    if not voltages:
        raise ValueError(f"{path}: no pins")
    if max(voltages.values()) > SUPPLY_V + 1e-6 or min(voltages.values()) < -1e-6:
        raise ValueError(f"{path}: a voltage outside 0 to {SUPPLY_V} V")
    if rail == "VDD":
        return SUPPLY_V - min(voltages.values()), voltages
    return max(voltages.values()), voltages


# The third folder holds the own analysis of the top, which draws each partition's current along its
# supply pins (flow/ir) where the command's analysis draws it at their middles. Both readings of the
# top are added to the partition's: the specification's 3% per rail binds each sum.
if len(sys.argv) != 4:
    sys.exit("usage: check_ir_levels.py PARTITION_SIGNOFF_FOLDER TOP_SIGNOFF_FOLDER TOP_OWN_ANALYSIS_FOLDER")
partition, top, standin = sys.argv[1:4]
failed = 0
supply = SUPPLY_V
drops = {}
for level in (partition, top):
    for rail in RAILS:
        drops[level, rail] = worst_drop(level, rail)
for rail in RAILS:
    drops[standin, rail] = worst_drop(standin, rail, standin=True)
    for name, voltage in sorted(drops[standin, rail][1].items()):
        if name.startswith("u_bank") and (voltage >= supply if rail == "VDD" else voltage <= 0.0):
            failed += 1
            print(f"FAIL partition {name} draws no current in the own analysis on {rail}")

# The top's analysis must load every partition: each instance of it sits below the supply on VDD.
for name, voltage in sorted(drops[top, "VDD"][1].items()):
    if name.startswith("u_bank") and voltage >= supply:
        failed += 1
        print(f"FAIL partition {name} draws no current in the top's analysis")
partitions = [name for name in drops[top, "VDD"][1] if name.startswith("u_bank")]
if not partitions:
    failed += 1
    print("FAIL the top's analysis lists no partition instance")

for rail in RAILS:
    inside = 100.0 * drops[partition, rail][0] / supply
    for source, folder in (("the command's analysis", top), ("the own analysis", standin)):
        above = 100.0 * drops[folder, rail][0] / supply
        total = inside + above
        verdict = "pass" if total <= LIMIT_PCT else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {rail}: partition {inside:.2f}% + top {above:.2f}% ({source}) = {total:.2f}% "
              f"of {supply:.3f} V (at most {LIMIT_PCT:.1f}%)")
print(f"{len(partitions)} partition instances loaded in the top's analysis")
sys.exit(1 if failed else 0)
