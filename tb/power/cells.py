#!/usr/bin/env python3
"""usage: cells.py --out FILE NETLIST ...

Writes one model for each kit cell that the netlists instantiate, from the same kit models as the scan
shift simulation. Exits 1 on a netlist that names no cell or on a cell without a model.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from chains import Library, TraceError  # noqa: E402

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    masters = set()
    for path in arguments.netlists:
        with open(path) as handle:
            found = {match.group(1) for match in INSTANCE.finditer(handle.read())} - KEYWORDS
        if not found:
            print(f"POWER CELLS ERROR: {path} instantiates nothing", file=sys.stderr)
            return 1
        masters |= found

    # the partition and the SRAMs have models of their own
    masters = sorted(master for master in masters if master not in ("pvb", "pvb_bank") and not master.startswith("fakeram"))
    try:
        library = Library()
        models = [library.model(master) for master in masters]
    except TraceError as error:
        print(f"POWER CELLS ERROR: {error}", file=sys.stderr)
        return 1

    primitives = set()
    for text in models:
        primitives.update(re.findall(r"^\s*(altos_\w+)\s", text, re.M))
    with open(arguments.out, "w") as handle:
        for name in sorted(primitives):
            handle.write(library.primitives[name] + "\n\n")
        for text in models:
            handle.write(re.sub(r"^`.*$", "", text, flags=re.M) + "\n\n")
    print(f"{len(masters)} cell models, {len(primitives)} primitives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
