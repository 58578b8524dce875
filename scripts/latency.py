#!/usr/bin/env python3
"""Vector and threshold latency of the engine, measured in the bench. Run from the repository's root."""

import argparse
import glob
import json
import os
import re
import statistics
import subprocess
import sys
from collections import defaultdict

# Limits of the specification, in core cycles
VECTOR_LIMIT = 20
THRESHOLD_LIMIT = 4
PLANNED_DSQ_LANES = 16

# Distance field of an empty list entry
EMPTY_DISTANCE = (1 << 23) - 1

TESTS = ("isolated", "workload")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def sources(out):
    """The engine's RTL, macro models and bench from design.json, then the probe."""
    design = json.loads(open("design.json").read())
    files = []
    for pattern in design["files"]:
        found = sorted(glob.glob(pattern))
        if not found:
            raise SystemExit(f"FAIL design.json names {pattern}, which matches no file")
        files += found
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog")
    models = []
    for macro in design["macros"]:
        if not macro.startswith("fakeram"):
            continue
        own = f"macros/{macro}.sv"
        if os.path.exists(own):
            models.append(own)
            continue
        model = os.path.join(kit, f"{macro}.v")
        if not os.path.exists(model):
            raise SystemExit(f"FAIL no simulation model of {macro}")
        # The kit's models OR every write into the old word. The copy writes the word, as the sign-off bench does.
        text = open(model).read()
        if "(wd_in) | (mem[addr_in])" not in text:
            raise SystemExit(f"FAIL {model} has changed; check its write before mending it")
        models.append(os.path.join(out, f"{macro}.v"))
        with open(models[-1], "w") as stream:
            stream.write(text.replace("(wd_in) | (mem[addr_in])", "(wd_in)"))
    bench = [path for pattern in design["bench"]["files"] for path in sorted(glob.glob(pattern))]
    plusargs = {}
    # A run may join several tests (+test=falling+isolated): each is run alone with that run's other arguments.
    for entry in design["bench"]["plusargs"]:
        match = re.search(r"\+test=([\w+]+)", entry)
        if match:
            for test in match.group(1).split("+"):
                plusargs[test] = [f"+test={test}" if word.startswith("+test=") else word for word in entry.split()]
    return models + files + bench + ["scripts/latency_probe.sv"], design["bench"]["top"], plusargs


def build(out, files, top):
    objects = os.path.join(out, "obj")
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", top, "--Mdir", objects, "-o", "bench",
               "--output-groups", "4", "-Irtl", "-Itb"] + files
    with open(os.path.join(out, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise SystemExit(f"FAIL the bench with the probe did not build; see {log.name}")
        if subprocess.run(["make", "-s", "-C", objects, "-f", f"V{top}.mk", "-j", "4", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"],
                          stdout=log, stderr=subprocess.STDOUT).returncode:
            raise SystemExit(f"FAIL the bench with the probe did not compile; see {log.name}")
    return os.path.join(objects, "bench")


def run(out, binary, test, plusargs):
    log = os.path.join(out, f"{test}.log")
    with open(log, "w") as stream:
        subprocess.run([binary, *plusargs, "+period_ns=0.943"], stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
    text = open(log).read()
    if "BENCH PASS" not in text:
        fail(f"the bench run {test} did not pass; see {log}")
    return text


def events(text, test):
    """PROBE lines by kind, each a tuple of integers; unknown values (x) are left out."""
    found = defaultdict(list)
    for line in text.splitlines():
        if not line.startswith("PROBE "):
            continue
        fields = line.split()
        if len(fields) < 4 or fields[1] not in ("gather", "return", "score", "cand", "merge", "fold", "table"):
            fail(f"{test}: cannot read the probe line '{line}'")
            continue
        if all(field.isdigit() for field in fields[2:]):
            found[fields[1]].append(tuple(int(field) for field in fields[2:]))
    for kind in ("gather", "return", "score", "cand", "merge", "table"):
        if not found[kind]:
            fail(f"{test}: the probe saw no {kind} event")
    return found


def vector_latencies(found):
    """(latency, unloaded) of every vector whose candidate reached the merge unit.

    A vector is unloaded when, at its last beat, no earlier vector of its lane is still being scored and no
    candidate of any lane waits for the merge unit, and no other return for its lane lands before it is scored.
    """
    rows = {}
    returns = defaultdict(list)
    for cycle, lane, slot, row in found["gather"]:
        rows.setdefault((lane, slot), []).append((cycle, row))
    for cycle, lane, slot in found["return"]:
        asked = [row for when, row in rows.get((lane, slot), []) if when < cycle]
        if asked:
            returns[lane].append((cycle, asked[-1]))
    scores = defaultdict(list)
    for cycle, lane in found["score"]:
        scores[lane].append(cycle)
    taken = defaultdict(list)
    for cycle, lane, end, row in found["merge"]:
        taken[lane].append((cycle, end, row))
    waiting = [(cycle, 1) for cycle, *_ in found["cand"]] + [(cycle, -1) for cycle, *_ in found["merge"]]

    results = []
    for lane in range(4):
        used = set()
        for start, row in returns[lane]:
            merged = [(cycle, index) for index, (cycle, end, taken_row) in enumerate(taken[lane])
                      if cycle > start and not end and taken_row == row and index not in used]
            if not merged:
                continue
            cycle, index = merged[0]
            used.add(index)
            scored = [when for when in scores[lane] if when > start]
            earlier = sum(1 for when, _ in returns[lane] if when < start)
            quiet = (earlier == sum(1 for when in scores[lane] if when <= start)
                     and sum(step for when, step in waiting if when < start) == 0
                     and bool(scored)
                     and not any(start < when <= scored[0] for when, _ in returns[lane]))
            results.append((cycle - start, quiet))
    return results


def threshold_latencies(found):
    """Cycles from each pass 7 of a sweep that sends a threshold until every lane's entry holds it.

    Only a pass 7 whose 64th distance differs from the list's earlier one sends a threshold, so a list
    that is not full, or whose 64th entry did not move, is counted apart. An update that a lane's entry
    skips, because a later update or a new descriptor of that query id came first, is counted apart too.
    One that never reaches a lane is lost.
    """
    tables = defaultdict(list)
    for cycle, lane, qid, value in found["table"]:
        tables[(lane, qid)].append((cycle, value))
    results = []
    counts = defaultdict(int)
    for cycle, qid, distance, sends, relayed in found["fold"]:
        if not sends:
            counts["not full" if distance == EMPTY_DISTANCE else "unchanged"] += 1
            continue
        counts["relayed" if relayed else "written"] += 1
        if distance == EMPTY_DISTANCE:
            fail(f"a threshold of the empty distance was sent in cycle {cycle}")
            continue
        arrival = []
        for lane in range(4):
            after = [(when, value) for when, value in tables[(lane, qid)] if when > cycle]
            arrival.append(after[0] if after else None)
        if None in arrival:
            counts["lost"] += 1
        elif any(value != distance for _, value in arrival):
            counts["overtaken"] += 1
        else:
            results.append(max(when for when, _ in arrival) - cycle)
    return results, counts


def dsq_lanes():
    text = open("rtl/pfs_lane.sv").read()
    match = re.search(r"parameter\s+int\s+DSQ_LANES\s*=\s*(\d+)", text)
    if not match:
        raise SystemExit("FAIL rtl/pfs_lane.sv sets no DSQ_LANES")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="build folder")
    arguments = parser.parse_args()
    if not os.path.exists("design.json"):
        raise SystemExit("FAIL run from the repository's root")
    os.makedirs(arguments.out, exist_ok=True)

    # The RTL's lane count, which the latency table assumes and the bench reports
    lanes = dsq_lanes()
    print(f"DSQ_LANES {lanes} in rtl/pfs_lane.sv")
    if lanes != PLANNED_DSQ_LANES:
        fail(f"DSQ_LANES is {lanes}; the latency target holds only at {PLANNED_DSQ_LANES}")

    files, top, plusargs = sources(arguments.out)
    missing = [test for test in TESTS if test not in plusargs]
    if missing:
        raise SystemExit(f"FAIL design.json has no bench run {', '.join(missing)}")
    binary = build(arguments.out, files, top)

    vectors = []
    thresholds = []
    overtaken = 0
    relayed = 0
    for test in TESTS:
        text = run(arguments.out, binary, test, plusargs[test])
        found = events(text, test)
        measured = vector_latencies(found)
        vectors += measured
        measured_thresholds, counts = threshold_latencies(found)
        thresholds += measured_thresholds
        overtaken += counts["overtaken"]
        relayed += counts["relayed"]
        if counts["lost"]:
            fail(f"{test}: {counts['lost']} threshold updates never reached every lane")
        if test == "isolated" and not counts["not full"]:
            fail("isolated: no sweep ended on a list with fewer than 64 entries")
        print(f"{test}: {len(found['return'])} returns, {len(measured)} candidates traced, "
              f"{counts['written'] + counts['relayed']} sweeps sent a threshold ({counts['relayed']} of them "
              f"chained on), {counts['not full']} ended on a list not full and {counts['unchanged']} left "
              f"the 64th distance as it was")
        match = re.search(r"^FIGURE dsq_lanes ([0-9.]+)", text, re.M)
        if test == "workload":
            if not match:
                fail("the workload run prints no dsq_lanes figure")
            elif float(match.group(1)) != lanes:
                fail(f"the bench reports dsq_lanes {match.group(1)}, but the RTL has {lanes}")

    # Vector latency
    unloaded = [latency for latency, quiet in vectors if quiet]
    loaded = [latency for latency, quiet in vectors if not quiet]
    print()
    print(f"{'figure':<34} {'count':>6} {'min':>5} {'mean':>7} {'max':>5} {'limit':>5}")
    if not unloaded:
        fail("no unloaded vector was traced to the merge unit")
    else:
        print(f"{'vector latency, unloaded':<34} {len(unloaded):>6} {min(unloaded):>5} "
              f"{statistics.mean(unloaded):>7.1f} {max(unloaded):>5} {VECTOR_LIMIT:>5}")
        if max(unloaded) > VECTOR_LIMIT:
            fail(f"an unloaded vector took {max(unloaded)} cycles to the merge unit, over {VECTOR_LIMIT}")
    if loaded:
        print(f"{'vector latency, loaded (no limit)':<34} {len(loaded):>6} {min(loaded):>5} "
              f"{statistics.mean(loaded):>7.1f} {max(loaded):>5} {'-':>5}")

    # Threshold latency
    if not thresholds:
        fail("no threshold update was traced to the lanes")
    else:
        print(f"{'threshold latency':<34} {len(thresholds):>6} {min(thresholds):>5} "
              f"{statistics.mean(thresholds):>7.1f} {max(thresholds):>5} {THRESHOLD_LIMIT:>5}")
        print(f"{overtaken} threshold updates were overtaken in a lane by a later one before they arrived")
        if not relayed:
            fail("no sweep that a chained sweep followed sent a threshold")
        if max(thresholds) > THRESHOLD_LIMIT:
            fail(f"a threshold took {max(thresholds)} cycles to reach every lane, over {THRESHOLD_LIMIT}")

    if failures:
        print(f"FAIL latency: {len(failures)} failures")
        return 1
    print("PASS latency")
    return 0


if __name__ == "__main__":
    sys.exit(main())
