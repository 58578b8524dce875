#!/usr/bin/env python3
"""The bench's twelve runs with the RTL's concurrent assertions switched on. Run from the repository's root."""

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import latency  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--rtl", help="folder that replaces rtl/ (a faulty copy for the failing case)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Verilator skips concurrent assertions unless --assert is given, and the sign-off bench builds without it.
    files, top, plusargs = latency.sources(args.out)
    # The probe file also holds the clock gate's model, and its PROBE lines do no harm.
    if args.rtl:
        files = [os.path.join(args.rtl, path[4:]) if path.startswith("rtl/") else path for path in files]
    objects = os.path.join(args.out, "obj")
    include = args.rtl or "rtl"
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", top, "--Mdir", objects, "-o", "bench",
               "-j", "4", "--build-jobs", "4", f"-I{include}", "-Itb"] + files
    with open(os.path.join(args.out, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise SystemExit(f"FAIL the bench with assertions did not build; see {log.name}")
    binary = os.path.join(objects, "bench")

    failed = []
    for test, arguments in sorted(plusargs.items()):
        log = os.path.join(args.out, f"{test}.log")
        with open(log, "w") as stream:
            result = subprocess.run([binary, *arguments, "+period_ns=0.943"], stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=600)
        text = open(log).read()
        assertion = next((line for line in text.splitlines() if "Assertion failed" in line), None)
        if assertion:
            failed.append(test)
            print(f"FAIL {test}: {assertion.strip()}")
        elif result.returncode or "BENCH PASS" not in text or "BENCH FAIL" in text:
            failed.append(test)
            print(f"FAIL {test}: the run did not pass; see {log}")
        else:
            print(f"PASS {test}")
    if len(plusargs) != 12:
        failed.append("plusargs")
        print(f"FAIL design.json gives {len(plusargs)} runs, not 12")
    if failed:
        raise SystemExit(f"FAIL {len(failed)} of {len(plusargs)} runs with assertions")
    print(f"PASS all {len(plusargs)} runs with assertions on")


if __name__ == "__main__":
    main()
