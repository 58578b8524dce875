#!/usr/bin/env python3
"""Counts the instances of banned masters (scripts/kit_update.py) in netlists or databases; fails on any."""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def masters_of_netlist(path):
    counts = Counter()
    for line in open(path):
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            counts[match.group(1)] += 1
    return counts


def masters_of_database(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        return Counter()
    return Counter(inst.getMaster().getName() for inst in chip.getBlock().getInsts())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--banned", required=True, help="banned_cells.txt of scripts/kit_update.py")
    parser.add_argument("designs", nargs="+", help="netlists (.v) or databases (.odb)")
    args = parser.parse_args()

    # A database needs OpenROAD's Python, so the script runs itself again inside it.
    if any(path.endswith(".odb") for path in args.designs):
        try:
            import odb  # noqa: F401
        except ImportError:
            command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
            sys.exit(subprocess.run(command).returncode)

    banned = {}
    for line in open(args.banned):
        if line.strip() and not line.startswith("#"):
            name, family = line.split()
            banned[name] = family
    if not banned:
        print("FAIL %s lists no banned master" % args.banned)
        sys.exit(1)

    status = 0
    for path in args.designs:
        if not os.path.isfile(path):
            print("FAIL %s does not exist" % path)
            status = 1
            continue
        counts = masters_of_database(path) if path.endswith(".odb") else masters_of_netlist(path)
        if not counts:
            print("FAIL %s: no instance read" % path)
            status = 1
            continue
        found = {name: count for name, count in counts.items() if name in banned}
        total = sum(found.values())
        families = Counter()
        for name, count in found.items():
            families[banned[name]] += count
        summary = ", ".join("%d %s" % (families[family], family) for family in sorted(families))
        # The words 'banned of' stand in the failing line only: the ECO configurations' fault looks for them.
        if total:
            print("FAIL %s: %d banned of %d instances (%s)" % (path, total, sum(counts.values()), summary))
        else:
            print("PASS %s: no banned instance among %d instances" % (path, sum(counts.values())))
        for name in sorted(found, key=lambda name: (-found[name], name)):
            print("  %6d %s" % (found[name], name))
        if total:
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
