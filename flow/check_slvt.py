import re
import sys

LIMIT_PCT = 28.0

# cells that are not logic: fill, taps and macros
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def shares(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no COMPONENTS section")
    counts = {}
    for line in text[start:end].split("\n")[1:]:
        match = re.match(r"\s*- \S+ (\S+)", line)
        if not match:
            continue
        master = match.group(1)
        flavor = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if flavor is None or NOT_LOGIC.match(master):
            continue
        counts[flavor.group(1)] = counts.get(flavor.group(1), 0) + 1
    total = sum(counts.values())
    if total == 0:
        raise ValueError(f"{path}: no standard cells found")
    return counts, total


failed = 0
if len(sys.argv) < 2:
    sys.exit("usage: check_slvt.py DEF [DEF ...]")
for path in sys.argv[1:]:
    counts, total = shares(path)
    share = 100.0 * counts.get("SL", 0) / total
    verdict = "pass" if share <= LIMIT_PCT else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} {path}: {counts.get('SL', 0)} SLVT of {total} cells, {share:.1f}% (at most {LIMIT_PCT:.0f}%)")
sys.exit(1 if failed else 0)
