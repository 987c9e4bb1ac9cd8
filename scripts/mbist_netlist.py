#!/usr/bin/env python3
# ==============================================================
# mbist_netlist.py
# MBIST runs of the testbench on the top's final netlist
# ==============================================================

"""Prepares and judges the testbench's MBIST runs on netlists.

    mbist_netlist.py prepare --out DIR TOP.v LANE.v
    mbist_netlist.py verdict DIR TEST ...

prepare writes the kit's cell models (cells.v) and the source list
(files.f): the memory models, the netlists, the testbench and
mbist_readout.sv, which prints every MBIST_RESULT scan that it sees at
the JTAG pins. verdict reads DIR/TEST.log of each run. A run passes when
the testbench ends with BENCH PASS and the readouts that the test makes
were all printed.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Full MBIST_RESULT scans that each test makes: the mbist test reads
# the results of its three runs with faults, of the run through a core
# reset and of the run requested in pass one, mbist_midpass of its one.
READOUTS = {"mbist": 5, "mbist_midpass": 1}
RECORDS = 25


# --------------------------------------------------------------
# Commands
# --------------------------------------------------------------
def prepare(arguments):
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    netlist_text = ""
    for path in arguments.netlists:
        with open(path) as handle:
            netlist_text += handle.read()
    if not re.search(r"^module aggregator\b", netlist_text, flags=re.M):
        raise SystemExit("mbist_netlist: no module aggregator in the netlists")
    if not re.search(r"^module lane\b", netlist_text, flags=re.M):
        raise SystemExit("mbist_netlist: no module lane in the netlists")

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    with open(os.path.join(out, "cells.v"), "w") as handle:
        handle.write(scan_shift.cell_models(flow_home, netlist_text))

    models = os.path.join(ROOT, "tb", "models")
    sources = [os.path.join(models, "memory_fault_pkg.sv")]
    sources += sorted(os.path.join(models, name) for name in os.listdir(models)
                      if name.startswith("fake") and name.endswith(".sv"))
    sources.append(os.path.join(out, "cells.v"))
    sources += [os.path.abspath(path) for path in arguments.netlists]
    sources.append(os.path.join(ROOT, "tb", "aggregator_tb.sv"))
    sources.append(os.path.join(ROOT, "scripts", "mbist_readout.sv"))
    with open(os.path.join(out, "files.f"), "w") as handle:
        handle.write("\n".join(sources) + "\n")
    print(f"mbist_netlist: prepared {out}")
    return 0


def judge(path, test):
    """Problems of one run's log, and its summary lines."""
    if not os.path.exists(path):
        return [f"{test}: no log {path}"], []
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    problems = []
    bench = [line for line in lines if line.startswith("BENCH ")]
    if not bench or bench[-1] != "BENCH PASS":
        problems.append(f"{test}: the testbench did not end with BENCH PASS")
    problems += [f"{test}: {line.strip()}" for line in lines
                 if "BENCH FAIL" in line or re.match(r"\s*(ERROR|%?Error)", line)][:10]

    readouts = {}
    for line in lines:
        match = re.match(r"mbist_readout: readout (\d+) record (\d+) fail (\S) address 0x(\S+)", line)
        if match:
            readouts.setdefault(int(match.group(1)), []).append(line)
    expected = READOUTS.get(test)
    if expected is None:
        problems.append(f"{test}: not an MBIST test")
    elif len(readouts) != expected or any(len(records) != RECORDS for records in readouts.values()):
        problems.append(f"{test}: {len(readouts)} full readouts of {RECORDS} records, expected {expected}")

    summary = [line for line in lines
               if "DONE seen" in line or re.match(r"mbist_readout: readout \d+ (failing|at)", line)]
    return problems, summary


def verdict(arguments):
    problems = []
    for test in arguments.tests:
        found, summary = judge(os.path.join(arguments.run_dir, f"{test}.log"), test)
        for line in summary:
            print(f"mbist_netlist: {test}: {line}")
        problems += found
    for problem in problems:
        print(f"mbist_netlist: {problem}")
    print("mbist_netlist: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("--out", required=True)
    prepare_parser.add_argument("netlists", nargs="+")
    verdict_parser = commands.add_parser("verdict")
    verdict_parser.add_argument("run_dir")
    verdict_parser.add_argument("tests", nargs="+")
    arguments = parser.parse_args()
    return prepare(arguments) if arguments.command == "prepare" else verdict(arguments)


if __name__ == "__main__":
    sys.exit(main())
