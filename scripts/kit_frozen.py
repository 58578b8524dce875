#!/usr/bin/env python3
"""Writes the [frozen] exceptions of a kit ECO configuration: every cell of the frozen database that the ECO
removed or moved, found by comparing the two databases, in groups with their reasons, and the count of the cells
that it changed in place."""

import argparse
import os
import subprocess
import sys

# Groups in the order a cell is put in them, with the reason that the configuration gives for each
REASONS = {
    "replaced": "four-input AOI and OAI cells, banned by the kit update, each replaced by a three-input cell fed "
                "by a two-input gate of the same function",
    "banned_resized": "inverters and buffers below drive 2, banned by the kit update, resized in place to drive 2 "
                      "with their pins and wires where they were",
    "banned_moved": "inverters and buffers below drive 2, banned by the kit update, resized to drive 2 and moved "
                    "by the legalizer, or by one site to the left for a mirrored cell so that its pins stay put",
    "removed": "buffers that the repair on the raised wire capacitance took out",
    "resized": "cells that the repair on the raised wire capacitance or the threshold-voltage swaps resized in "
               "place",
    "moved": "cells that the repair resized and the legalizer moved to make room for the new and wider cells",
    "fill": "fill and decap cells taken out where a new or wider cell now stands",
}


# Groups that the frozen table's placement check counts as changes. A cell resized in place keeps its place, and
# fill is no cell of the placement, so the check finds no change in those groups, and it fails an exception that
# matches no change (lane_kit_signoff_1: 18,825 such names, the 4,212 cells resized in place and 14,613 fill cells).
# They are counted in the reason only.
EXCEPTED = ("replaced", "banned_moved", "removed", "moved")


def cells_of(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print("FAIL %s: no block" % path)
        sys.exit(1)
    cells = {}
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        cells[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient(),
                                 master.getType() == "CORE_SPACER")
    return cells


def toml_string(name):
    return "'%s'" % name if "'" not in name else '"%s"' % name.replace("\\", "\\\\").replace('"', '\\"')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--banned", required=True, help="banned_cells.txt of scripts/kit_update.py")
    parser.add_argument("start", help="the frozen database")
    parser.add_argument("final", help="the ECO's final database")
    parser.add_argument("out", help="the TOML file that the ECO configuration includes")
    args = parser.parse_args()

    # OpenROAD's Python reads the databases, so the script runs itself again inside it.
    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.run(command).returncode)

    banned = {line.split()[0] for line in open(args.banned) if line.strip() and not line.startswith("#")}
    start = cells_of(args.start)
    final = cells_of(args.final)

    groups = {group: [] for group in REASONS}
    for name, (master, location, orient, spacer) in start.items():
        after = final.get(name)
        if after == (master, location, orient, spacer):
            continue
        if spacer:
            groups["fill"].append(name)
        elif after is None:
            groups["replaced" if master in banned else "removed"].append(name)
        elif (after[1], after[2]) != (location, orient):
            groups["banned_moved" if master in banned else "moved"].append(name)
        else:
            groups["banned_resized" if master in banned else "resized"].append(name)
    left = [name for name, cell in final.items() if name in start and cell[0] in banned]
    if left:
        print("FAIL %s still holds %d banned start cells, such as %s" % (args.final, len(left), left[0]))
        sys.exit(1)
    if not groups["replaced"] and not groups["banned_resized"] and not groups["banned_moved"]:
        print("FAIL %s: no banned cell was replaced or resized, so this is not the ECO's database" % args.final)
        sys.exit(1)

    reasons = []
    in_place = []
    lines = []
    for group, reason in REASONS.items():
        names = sorted(groups[group])
        if not names:
            continue
        print("%-15s %6d%s" % (group, len(names), "" if group in EXCEPTED else " (no exception needed)"))
        if group not in EXCEPTED:
            in_place.append("%d %s" % (len(names), reason))
            continue
        reasons.append("%d %s" % (len(names), reason))
        lines.append("  # %s (%d)" % (reason[0].upper() + reason[1:], len(names)))
        lines.extend("  %s," % toml_string(name) for name in names)

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/kit_frozen.py from %s and %s\n" % (args.start, args.final))
        out.write("[frozen]\n")
        out.write("reason = '''The kit update's ECO removed or moved these cells of the frozen database: %s. "
                  "It also changed, where they stand, %s, which the placement check does not count.'''\n"
                  % ("; ".join(reasons), "; ".join(in_place) if in_place else "no other cell"))
        out.write("except = [\n%s\n]\n" % "\n".join(lines))
    print("%s written" % args.out)


if __name__ == "__main__":
    main()
